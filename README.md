# Hazebrouck-D2D

Hazebrouck-D2D is the die-to-die defect compare engine of a wafer inspector's image processor. It compares every pixel of a test die with the same pixel of the dies on either side, within a 3x3 search that absorbs residual misregistration, and reports a 64-bit defect record only where the test die differs from both by more than a noise threshold chosen from the local context. It is built in IHP SG13G2 at 115.2 MHz as two hardened levels: the lane partition `hzd_lane`, placed four times on the switched supply VDD_LANE, and the top `hzd_top` on VDD_AON with the AXI4-Lite register file, the round-robin merge, a 1,024-record buffer in two SRAMs, the AXI4-Stream output, the memory BIST controller and an IEEE 1149.1 TAP.

![hzd_top routed: four lanes in a column, the top's logic and record SRAMs to the east, fill in grey](runs/hzd_top_final.png)

Both levels are **signed off**: `signoff run` gives SIGNOFF PASS for the lane `hzd_lane` and for the top `hzd_top`, in every mode and at every corner. Both are routed to GDS with their hand-off views.

## Targets

The RTL of every figure is that of commit b427cec, at which the RTL is frozen. Both layouts come from the flow as committed at 68c094d, and later commits change no input of either layout. The run records in `runs/` give the run behind each figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload run | at least 450 Mpixel/s | 450.03 Mpixel/s | bench, `+test=workload` |
| Latency, uncontended | at most 1,048 cycles | 1,046 cycles | bench, `+test=latency` |
| Coverage, lines and branches | 90% | lane 98.97% and 97.26%, top 99.48% and 98.04% | sign-off, `runs/lane_signoff.rst`, `runs/top_route.rst` |
| Mutants | 26 of 30, 14 of 20 control | lane 29 and 19, top 28 and 17; 7 survivors listed | sign-off, `signoff/pending` |
| Lane size (logic cells, DIFF_COLS = 3) | planned 16,000, ceiling 32,000 | 14,640 | `runs/lane_signoff.rst` |
| Top size (own logic cells) | planned 12,000, ceiling 24,000 | 11,800 | `runs/top_route.rst` |
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.128 ns, hold +0.049 ns, 44.5 mW, IR 0.06%, DRC and LVS clean | `runs/lane_signoff.rst` |
| Top sign-off | SIGNOFF PASS | PASS: setup +0.464 ns, hold +0.045 ns, 197.8 mW with the lanes, DRC and LVS clean | `runs/top_route.rst` |
| Flat timing, both levels, every mode | no negative slack | setup +0.470 ns, hold +0.045 ns | `runs/checks.rst` |
| Static IR drop | 0.6% lane, 1.0% top | lane 0.06%, top 0.53% (VDD_AON), 0.37% (VDD_LANE), 0.32% (VSS) | sign-off |
| Idle power, standard cells | at most 15% of full load | 5.68 mW against 132.19 mW, 4.3% | `runs/checks.rst` |
| Isolation, four-state | no unknown at a top output | pass on the final netlists | `runs/checks.rst` |
| Memory BIST, 14 SRAMs | all pass | pass on the final netlists | `runs/checks.rst` |
| Scan shift, every chain | every chain shifts | 16 lane chains of 621, top chains 549, 549, 549, 547, 359 | `runs/checks.rst` |
| Partition aspect ratio | 1.5:1 | 3.23:1 (open, DR-1) | `make lane-check-final` |

## Status

Closed: specification, interface manual and review table (DR-1 to DR-18); reference model and self-checking bench; the RTL of every unit, frozen at commit b427cec; constraints for every mode at both levels; both levels from synthesis through scan, clock tree, routing, post-route repair, fill and GDS, with LEF and per-corner Liberty views; the sign-off of both levels; the project's own isolation, reset, scan shift, MBIST, flat timing, idle power and layout checks on the final netlists, each also seen to fail on a bad input.

Open items stand in `signoff/pending` with their figures: the 1.5:1 partition aspect ratio (DR-1), the mutant survivors that the bench cannot observe, and a residual reset-domain crossing at an AXI write that meets `rst_cfg_n` (DR-13). The supply trunks keep the widths derived from an 80 mW lane estimate, and carry about 55% of that current at the measured 44.5 mW.

## Use

`make test` is the test command, run by `.ci/run`. It checks the lock, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes `hzd_lane` through global and detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed lane to the floorplan and scan targets, and runs `signoff run --early` on the placed lane and on the top's synthesized netlist.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the bench in Verilator |
| `make lane-place`, `make lane-final`, `make lane-views` | lane through placement, to GDS, and its LEF and Liberty views |
| `make top-place` and later stages | the top with the lanes as macros |
| `make top-final`, `make top-views` | the top to GDS, and its LEF and Liberty views |
| `make views` | every hand-off view of both levels from their final builds into `build/views/`, with a listing in each folder |
| `make checks`, `make check-bad` | isolation, reset, scan shift and MBIST simulations on the final netlists, and on bad inputs, each of which must fail |
| `make flat-timing`, `make flat-timing-bad` | both levels timed flat in sta, every mode at the slow and fast corners |
| `make idle-power`, `make idle-power-bad` | idle against full-load standard-cell power from the final netlists |
| `make lane-check-final`, `make top-check`, `make top-check-bad` | utilization, pin sides, macro orientation and chains of the routed layouts |
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff` at both levels and every own check, outside CI |

Build results go to `build/`, which is never committed.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/cases/` | the top-level bench and its generated cases |
| `tests/checks/` | benches of the own checks |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of both domains |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and pictures |
