# Hazebrouck-D2D

Hazebrouck-D2D is the die-to-die defect compare engine of a wafer inspector's image processor. It compares every pixel of a test die with the same pixel of the dies on either side, within a 3x3 search that absorbs residual misregistration, and reports a 64-bit defect record only where the test die differs from both by more than a noise threshold chosen from the local context. It is built in IHP SG13G2 at 115.2 MHz as two hardened levels: the lane partition `hzd_lane`, placed four times on the switched supply VDD_LANE, and the top `hzd_top` on VDD_AON with the AXI4-Lite register file, the round-robin merge, a 1,024-record buffer in two SRAMs, the AXI4-Stream output, the memory BIST controller and an IEEE 1149.1 TAP.

![hzd_top routed: four lanes in a column, the top's logic and record SRAMs to the east, fill in grey](runs/hzd_top_final.png)

Both levels are **signed off** on the RTL with the DR-13 fix: `signoff run` gives SIGNOFF PASS for the lane `hzd_lane` and for the top `hzd_top`, in every mode and at every corner, and both are routed to GDS with their hand-off views.

## Release 1.0

Release 1.0 is the design of commit 61994d5, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run, `runs/release.rst`, 241 minutes). Every one of its 22 steps passed: both levels to GDS and views, `signoff run --record` and `signoff run --release` at both levels, and every own check with its bad input. The command itself still exited with status 1, because its verdict took the word FAIL in the bad layout check's expected output for a failed step; the verdict is fixed and tested on the run's steps table (`make signoff-verdict`), but no whole `make signoff` has run with the fix. Later commits change only that verdict, documents and run records.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

The recording runs left `runs/signoff.csv` unchanged, and the views listings name commit 61994d5 with a clean checkout. The layouts equal, byte for byte in DEF and netlist and without difference in GDS, those of a first `make signoff` of commit 8a206d7 on the same RTL, which ended with three failed steps in the sign-off set-up (supply sources 1.44 um off the taps, two crossing entries missing, and the release run stopped after them); the Makefile and the configuration were fixed before this run.

## Release 1.1 (in progress)

Release 1.1 lays the top out again on an outline derived from the power that release 1.0 measured, with the partition `hzd_lane` exactly as released (architecture plan, section "Release 1.1: the top's outline from measured power"; review findings DR-19 to DR-21). Release 1.0 stays buildable: `make signoff` at commit 61994d5 rebuilds it, and the targets table below keeps its figures until the release run of 1.1. The top is being laid out again; the runs so far are recorded in `runs/top_outline.rst`:

- The drop map of release 1.0 was read from its sign-off's ir files (`scripts/drop_map.py`): the lane trunks carry 2.70 of VDD_LANE's 4.48 mV and VDD_AON's worst point was 7.84 mV along a Metal1 rail east of the lower record bank (DR-21, 0.65% of the 0.73%).
- The trunks are derived again to at most 0.85% a rail (specification, section Trunk widths): 75 um for each lane trunk and the west VSS trunk, 50 um for VDD_AON and 110 um for the east VSS, both over the record banks (DR-20), with no row east of the banks (DR-21).
- The post-route repair repairs hold to 0.06 ns and gives the clk_pix to clk_cfg endpoints delay cells up to 0.10 ns, the clock trees keeping their lag (DR-19).
- The top's sign-off configuration has a goal of at most 9,000,000 um2 on `die_area_um2`; the new outline is 2,988.80 x 2,744.28 um (8.20 mm2), routed globally with no overflow.

## Targets

Every figure comes from the release run, on the RTL of commit d6fcdfa (the freeze at b427cec with the DR-13 fix), unless its source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload run | at least 450 Mpixel/s | 450.03 Mpixel/s | bench, `+test=workload` |
| Latency, uncontended | at most 1,048 cycles | 1,046 cycles | bench, `+test=latency` |
| Coverage, lines and branches | 90% | lane 100% and 98.63%, top 99.74% and 98.29%; at a release, the main bench alone, lane 98.97% and 97.26%, top 99.5% and 98.0% | sign-off |
| Mutants | 26 of 30, 14 of 20 control | lane 30 and 19, top 30 and 19, with the extra bench; at a release lane 29 and 19, top 28 and 17; 1 survivor at each level listed | sign-off, `tb/pending` |
| Lane size (logic cells, DIFF_COLS = 3) | planned 16,000, ceiling 32,000 | 14,640 | sign-off |
| Top size (own logic cells) | planned 12,000, ceiling 24,000 | 12,113 | sign-off |
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.128 ns, hold +0.049 ns, 44.5 mW, IR 0.06%, DRC and LVS clean | `runs/release.rst` |
| Top sign-off | SIGNOFF PASS | PASS: setup +0.175 ns, hold +0.002 ns, 198.1 mW with the lanes, DRC and LVS clean | `runs/release.rst` |
| Outline goals | lane 1.423 mm2, top 10.555 mm2 | lane 2,138.40 x 661.50 um (1.415 mm2), top 3,828.00 x 2,744.28 um (10.505 mm2) | sign-off |
| Flat timing, both levels, every mode | no negative slack | setup +0.248 ns, hold +0.002 ns | `runs/release.rst` |
| Static IR drop | 0.6% lane, 1.0% top | lane 0.06%, top 0.73% (VDD_AON), 0.37% (VDD_LANE), 0.32% (VSS) | sign-off |
| Idle power, standard cells | at most 15% of full load | 5.61 mW against 132.55 mW, 4.2% | `runs/release.rst` |
| Isolation, four-state | no unknown at a top output | pass on the final netlists | `runs/release.rst` |
| Memory BIST, 14 SRAMs | all pass | pass on the final netlists | `runs/release.rst` |
| Scan shift, every chain | every chain shifts | 16 lane chains of 621, top chains 549, 549, 549, 547, 360 | `runs/release.rst` |
| Configuration reset crossing (DR-13) | no path from a register that `rst_cfg_n` clears to one it does not | 0 paths (378 at the freeze) | `runs/reset_crossing.rst` |
| Partition aspect ratio | 1.5:1 | 3.23:1 (open, DR-1) | `make lane-check-final` |

## Status

Closed: specification, interface manual, integration notes and review table (DR-1 to DR-21); reference model, self-checking bench and the extra bench that plants SRAM faults and watches the root gates; the RTL of every unit, frozen at commit b427cec and changed since only by the DR-13 fix; constraints for every mode at both levels; both levels from synthesis through scan, clock tree, routing, post-route repair, fill and GDS, with every hand-off view (`make views`); the sign-off of both levels; the project's own isolation, reset, scan shift, MBIST, flat timing, idle power, reset-crossing and layout checks on the final netlists, each also seen to fail on a bad input.

Open items stand in `tb/pending` with their figures: the 1.5:1 partition aspect ratio (DR-1) and one mutant survivor at each level, the `first_line` condition that differs only on lines shorter than the interface allows. The top's hold slack of +0.002 ns leaves no margin beyond the 0.05 ns hold uncertainty on a clk_pix to clk_cfg path, which the last post-route repair round did not reach. The static drop on VDD_AON rose from 0.53% to 0.73% with the DR-13 fix, and its cause was not examined. The LVS netlist of `make views` was not run through LVS. A stricter copy of the kit's antenna deck marks two gates inside the SRAM of line buffer 0 of each lane at ratios of 205.6 and 219.8 against 200 in the release GDS, which sign-off's antenna check passes. The supply trunks keep the widths derived from an 80 mW lane estimate, and carry about 55% of that current at the measured 44.5 mW.

## Use

`make test` is the test command, run by `.ci/run`. It checks the lock, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes `hzd_lane` through global and detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed lane to the floorplan and scan targets, runs `signoff run --early` on the placed lane and on the top's synthesized netlist, runs the configuration reset crossing check on that netlist and on the frozen RTL's, which must fail, and holds the verdict of `make signoff` to the release run's steps table and to three bad ones (`make signoff-verdict`).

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
| `make signoff` | rebuilds both levels to GDS and views, runs `signoff --record` and `signoff --release` at both levels and every own check, outside CI, logs each step in `build/signoff/steps/`, and passes only if every step that it started passed (`scripts/signoff_verdict.sh`) |
| `make reset-crossing`, `make reset-crossing-bad` | the configuration reset crossing check on the top's synthesized netlist, and on the frozen RTL's netlist, which must fail |
| `make top-taps` | renews the sign-off supply sources from the taps of the top's grid stage |

Build results go to `build/`, which is never committed.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/cases/` | the top-level bench, held in the lock with the pending list `tb/pending`, and its generated cases |
| `tests/checks/` | benches of the own checks |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of both domains |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and pictures |
