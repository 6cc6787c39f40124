# Hazebrouck-D2D

Hazebrouck-D2D is the die-to-die defect compare engine of a wafer inspector's image processor. It compares every pixel of a test die with the same pixel of the dies on either side, within a 3x3 search that absorbs residual misregistration, and reports a 64-bit defect record only where the test die differs from both by more than a noise threshold chosen from the local context. It is built in IHP SG13G2 at 115.2 MHz as two hardened levels: the lane partition `hzd_lane`, placed four times on the switched supply VDD_LANE, and the top `hzd_top` on VDD_AON with the AXI4-Lite register file, the round-robin merge, a 1,024-record buffer in two SRAMs, the AXI4-Stream output, the memory BIST controller and an IEEE 1149.1 TAP.

![hzd_top routed: four lanes in a column, the top's logic and record SRAMs to the east, fill in grey](runs/hzd_top_final.png)

Release 1.5 is **signed off** at both levels: `signoff run` gives SIGNOFF PASS for the lane `hzd_lane` and for the top `hzd_top`, in every mode and at every corner, and both are routed to GDS with their hand-off views. The current release is 1.5; the picture is its top (release run of 1.5, commit 66cb6f6).

## Release 1.5

Release 1.5 is the design of commit 66cb6f6, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run of 1.5, `runs/release_1_5.rst`, 106 minutes). Every one of its 24 steps passed and the command ended `make signoff: every step passed (24 steps)`.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

It is release 1.4 with two layout faults mended that sign-off did not show, and a test for a BIST mutant that no CI test caught. The RTL is unchanged.

- The strict antenna deck marked `A_ADDR[8]` of line buffer 0's SRAM at 221 on Metal3 in the partition's GDS, because neither the flow nor sign-off counts the SRAM's own wire. The partition now has a diode beside every SRAM input and beside every gate on an SRAM output, 1,032 in all, placed before global routing (8eccda9). Its post-route repair works to a hold margin of 0.06 ns (66cb6f6). `make strict-antenna` checks the partition's GDS as well as the top's, and marks no gate in either.
- The top's 8 um TopMetal2 straps stood 4.0 um apart, which broke the kit's recommended rule TM2.bR (5.0 um beside a line over 5 um wide, 84 markers). They now stand 5.0 um apart, and both sign-off configurations run the kit's extra rules, which a `--release` run of over 10,000 cells leaves out (7aa577e).
- With `element_end` inverted for descending addresses in `hzd_mbist`, a BIST run ended 2,044 cycles early with a pass. Run `bist_length` of `make faults` times a run at the ports, 5,183 cycles on the RTL, and `make mutants-bad` (in `make test`) shows it failing on that mutant at 3,139 cycles (3493f91).

| Figure | Release 1.4 (cd3113d) | Release 1.5 (66cb6f6) |
|---|---|---|
| Partition setup, hold | +0.128 ns, +0.049 ns | +0.166 ns, +0.045 ns |
| Top setup, hold | +0.464 ns, +0.061 ns | +0.268 ns, +0.065 ns |
| Top antenna diodes | 1,462 | 1,444 |
| Hold, clk_pix to clk_cfg and back, fast | +0.115 ns, +0.064 ns | +0.102 ns, +0.130 ns |
| Flat timing, setup and hold | +0.331 ns, +0.049 ns | +0.118 ns, +0.045 ns |
| Static drop, VDD_LANE, VDD_AON, VSS | 0.435%, 0.210%, 0.415% | 0.435%, 0.176%, 0.415% |
| Power with the lanes | 197.1 mW | 197.2 mW |
| Strict antenna deck, gates marked | 2, at 219.8 and 205.6 | 0 |

Both columns are from the release runs' records. `--record` renewed `runs/signoff.csv`, committed as the run wrote it, so both views listings give the commit as `66cb6f6-dirty`. `make signoff` at commit cd3113d rebuilds release 1.4.

## Release 1.4

Release 1.4 is the design of commit cd3113d, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run of 1.4, `runs/release_1_4.rst`, 78 minutes). Every one of its 24 steps passed and the command ended `make signoff: every step passed (24 steps)`.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

It is release 1.3 with one fault of the top's AXI4-Lite port mended at its cause (commit ecf65c9): a read or write whose ready had already risen when `rst_pix_n` fell was accepted at the next clk_cfg edge inside the reset, so the read returned a reset value and the write was answered OKAY and lost. `cfg_arready`, `cfg_awready` and `cfg_wready` now fall at once with `rst_pix_n`, and such a request is taken after the reset. The run `port_ready` of `make faults` sweeps the fall of `rst_pix_n` over 48 transfers: it fails on release 1.3's RTL (56 errors, 12 transfers accepted inside the reset) and passes on 1.4's. The interface manual, specification, integration notes and the review table's DR-13 row describe the mended port.

The partition is unchanged (its DEF and netlist are the same byte for byte in both runs of `runs/release_1_4.rst`). The top was laid out anew. Its first `make signoff`, of ecf65c9, failed the top's electrical check (`place8018/X` at 617.2 fF against 600, a net rerouted after its neighbour was sized in the second post-route round) and flat timing (-0.064 ns into a `u_lane1` collar register, behind a `sg13g2_buf_1` at a 1.02 ns slew that the partition's scalar setup time does not see). Commit cd3113d adds a third post-route round, which adds no diodes beside the partitions' output gates, and sizes up the driver of any partition input whose setup slack is less than its slew. The post-route repair is a stage of the flow, so no ECO script or metal patch of an earlier layout is kept.

| Top figure | Release 1.3 (de1f3a6) | Release 1.4 (cd3113d) |
|---|---|---|
| Die | 2,990.72 x 2,744.28 um, 8.207 mm2 | 2,991.20 x 2,744.28 um, 8.209 mm2 |
| Antenna diodes | 1,349 | 1,462 |
| Static drop, VDD_LANE, VDD_AON, VSS | 0.435%, 0.184%, 0.420% | 0.435%, 0.210%, 0.415% |
| Setup, slow corner | +0.416 ns | +0.464 ns |
| Hold, fast corner, every mode | +0.053 ns | +0.061 ns |
| Hold, clk_pix to clk_cfg and back, fast | +0.116 ns, +0.122 ns | +0.115 ns, +0.064 ns |
| Flat timing, setup and hold | +0.346 ns, +0.049 ns | +0.331 ns, +0.049 ns |
| Power with the lanes | 197.2 mW | 197.1 mW |

Both columns are from the release runs' records. `--record` renewed the top's rows of `runs/signoff.csv`, and `top-taps` rewrote the `[power]` section of `signoff/hzd_top.toml` for the 0.48 um wider grid; both are committed as the run wrote them, so both views listings give the commit as `cd3113d-dirty`. `make signoff` at commit de1f3a6 rebuilds release 1.3, at c07f537 release 1.2, at ac87d3c release 1.1 and at 61994d5 release 1.0.

## Release 1.3

Release 1.3 is the design of commit de1f3a6, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run of 1.3, `runs/release_1_3.rst`, 84 minutes). Every one of its 24 steps passed and the command ended `make signoff: every step passed (24 steps)`.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

It is release 1.2 with four faults of the top's RTL mended at their cause (commit 807fc2d, run record `runs/top_faults.rst`): `rst_pix_n` alone no longer withdraws or loses an AXI4-Lite response, no longer starts a BIST run that the controller had already taken while tck is stopped, a commit's copy goes into each lane after that lane's own swath start, and `rst_cfg_n` no longer holds the table copy. Each fault has a test in the extra bench `hzd_fault_tb` (`make faults`), since the main bench is held in the lock; each test fails on the released RTL and passes on the mended one, and sign-off's coverage and mutant checks run them. The interface manual, specification, integration notes and review table describe the mended design.

The partition is unchanged. The top was laid out anew, and its layout needed these fixes (run records `runs/top_mended.rst` and `runs/release_1_3.rst`):

- In test mode the BIST handshake's new clk_pix flops take `rst_pix_n`, so that the scan shift holds, and `trst_n` into clk_pix has a bound of 28.68 ns (03fed2b).
- The post-route repair buffers macro outputs over their load limit, puts a diode beside each gate on a partition's output net with none within 10 um, and names each round's cells after the round (03fed2b, d91dabb).
- A register more than 500 um from its clock leaf moves beside it at the clock tree stage. This took the worst clock pin slew at the typical corner from 233.74 ps to 87.6 ps (0e70c73).
- The post-route rounds size drivers by the extracted wires in place of `repair_design`, which after routing judges nets on wire load models and had put a `sg13g2_buf_1` on a 2.1 mm partition-input net. A driver that cannot be sized gets a buffer (0e70c73, de1f3a6).
- Antenna violations that the repair at 60% of the ratio leaves get rounds at the rule's own ratio (de1f3a6). None was left in the release run.

No ECO script or metal patch of an earlier layout is kept: the post-route repair is a stage of the flow and runs in every build.

| Top figure | Release 1.2 (c07f537) | Release 1.3 (de1f3a6) |
|---|---|---|
| Die | 2,988.80 x 2,744.28 um, 8.202 mm2 | 2,990.72 x 2,744.28 um, 8.207 mm2 |
| Antenna diodes; placed cells | 1,004; 19,016 | 1,349; 19,502 |
| Static drop, VDD_LANE, VDD_AON, VSS | 0.435%, 0.200%, 0.429% | 0.435%, 0.184%, 0.420% |
| Setup, slow corner | +0.480 ns | +0.416 ns |
| Hold, fast corner, every mode | +0.065 ns | +0.053 ns |
| Hold, clk_pix to clk_cfg and back, fast | +0.105 ns, +0.129 ns | +0.116 ns, +0.122 ns |
| Flat timing, setup and hold | +0.480 ns, +0.049 ns | +0.346 ns, +0.049 ns |
| Power with the lanes | 196.8 mW | 197.2 mW |

Both columns are from the release runs' records; the whole comparison is in `runs/release_1_3.rst`. `--record` renewed the top's rows of `runs/signoff.csv` and left the lane's unchanged, and `top-taps` rewrote the `[power]` section of `signoff/hzd_top.toml` for the 1.92 um wider grid; both are committed as the run wrote them, so both views listings give the commit as `de1f3a6-dirty`. `make signoff` at commit c07f537 rebuilds release 1.2, at ac87d3c release 1.1 and at 61994d5 release 1.0.

## Release 1.2

Release 1.2 is the design of commit c07f537, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run of 1.2, `runs/release_1_2.rst`, 175 minutes). Every one of its 24 steps passed and the command ended `make signoff: every step passed (24 steps)`.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

It is release 1.1 with its antennas repaired (run record `runs/antenna_repair.rst`). The stricter copy of the kit's antenna deck in `signoff help closing` had marked two of release 1.1's top gates over the ratio of 220 that may stand: 501.5 behind `u_lane2`'s `tbl_addr[1]` pin, where a 417 um Metal4 wire reached the pin before its diode did, and 236.9 inside the upper record SRAM at its `A_ADDR[5]` pin. OpenROAD's antenna repair and sign-off's antenna check saw neither: the partition's abstract gave its pins no gate area (sign-off's report said so in a note), and OpenROAD counts no wire inside a macro, such as the SRAM's own Metal2 at that pin.

- The partition's and the top's abstracts now carry each signal pin's antenna values, from the level's database (`flow/scripts/antenna_lef.py`), so that the top's repair and sign-off's check judge the gates behind the partition's pins.
- The top's routed antenna repair works to 60% of each metal layer's cumulative ratio, for its rounds only, leaving room for the SRAMs' own wire (up to 72 of the 200); it added 410 diodes in the detailed route and 22 in the post-route rounds.
- `make strict-antenna` runs that stricter deck on the top's GDS in `make signoff` and fails on a gate over 220; `make strict-antenna-bad` (in `make test`) shows it failing on a bare gate under 300 um of Metal2 and passing the same gate with a diode. Release 1.1's GDS fails it; release 1.2's passes, with two gates of the partition's own at 219.8 and 205.6 left.

The partition's layout is release 1.1's (its DEF is the same byte for byte) and only its LEF changed; the top's outline, trunks, taps, clock trees and placement are release 1.1's.

| Top figure | Release 1.1 (ac87d3c) | Release 1.2 (c07f537) |
|---|---|---|
| Die | 2,988.80 x 2,744.28 um, 8.202 mm2 | same |
| Strict antenna deck, worst gate of the top's nets | 501.5 (`u_lane2`, `tbl_addr[1]`) | none marked |
| Antenna diodes; placed cells | 691; 18,720 | 1,004; 19,016 |
| Static drop, VDD_LANE, VDD_AON, VSS | 0.435%, 0.200%, 0.429% | 0.435%, 0.200%, 0.429% |
| Setup, slow corner | +0.150 ns | +0.480 ns |
| Hold, fast corner, every mode | +0.060 ns | +0.065 ns |
| Hold, clk_pix to clk_cfg and back, fast | +0.104 ns, +0.127 ns | +0.105 ns, +0.129 ns |
| Flat timing, setup and hold | +0.150 ns, +0.049 ns | +0.480 ns, +0.049 ns |
| Power with the lanes | 196.8 mW | 196.8 mW |

Both columns are from the release runs' records; the whole comparison is in `runs/release_1_2.rst`. `--record` renewed the top's rows of `runs/signoff.csv` and left the lane's unchanged; since that was the checkout's only change when `make views` ran, both views listings give the commit as `c07f537-dirty`. `make signoff` at commit ac87d3c rebuilds release 1.1, and at 61994d5 release 1.0.

## Release 1.1

Release 1.1 is the design of commit ac87d3c, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run of 1.1, `runs/release_1_1.rst`, 145 minutes). Every one of its 22 steps passed and the command ended `make signoff: every step passed (22 steps)`.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

It lays the top out again on an outline derived from the power that release 1.0 measured, with the partition `hzd_lane` as released (architecture plan, section "Release 1.1: the top's outline from measured power"; review findings DR-19 to DR-21; run record `runs/top_outline.rst`):

- The drop map of release 1.0, read from its sign-off's ir files (`scripts/drop_map.py`), put 2.70 of VDD_LANE's 4.48 mV along the lane trunks and 7.84 mV of VDD_AON's 8.81 mV on a Metal1 rail east of the lower record bank (DR-21, corrected to 0.65% of the 0.73%).
- The trunks are derived again to at most 0.85% a rail (specification, section Trunk widths): 75 um for each lane trunk and the west VSS trunk, 50 um for VDD_AON over the record banks' pin band and 110 um for the east VSS over the rest of the banks (DR-20), with no row east of the banks (DR-21) and channel rows between lanes 1 and 2 only over the west of the column.
- The post-route repair repairs hold to 0.06 ns, gives the clk_pix to clk_cfg endpoints delay cells up to 0.10 ns with the clock trees keeping their lag (DR-19), and sizes up the driver of each net whose extracted slew is over its limit.
- `signoff/hzd_top.toml` has a goal of at most 9,000,000 um2 on `die_area_um2`, beside the locked 10,555,000.

| Top figure | Release 1.0 (61994d5) | Release 1.1 (ac87d3c) |
|---|---|---|
| Die | 3,828.00 x 2,744.28 um, 10.505 mm2 | 2,988.80 x 2,744.28 um, 8.202 mm2 |
| Static drop, VDD_LANE, VDD_AON, VSS | 0.37%, 0.73%, 0.32% | 0.435%, 0.200%, 0.429% |
| Setup, slow corner | +0.175 ns | +0.150 ns |
| Hold, fast corner, every mode | +0.002 ns | +0.060 ns |
| Hold, clk_pix to clk_cfg and back, fast | +0.002 ns, +0.128 ns | +0.104 ns, +0.127 ns |
| Flat timing, setup and hold | +0.248 ns, +0.002 ns | +0.150 ns, +0.049 ns |
| Power with the lanes | 198.1 mW | 196.8 mW |

The release 1.0 column is from its release run's records; the whole table by mode and corner, with release 1.0's figures from a rebuild of its top, is in `runs/top_outline.rst`. Its views listings gave the commit as `ac87d3c-dirty`; `runs/` now holds release 1.2's.

## Release 1.0

Release 1.0 is the design of commit 61994d5, laid out and signed off by one `make signoff` from a clean clone into an empty build folder, with no step taken by hand (the release run, `runs/release.rst`, 241 minutes). Every one of its 22 steps passed: both levels to GDS and views, `signoff run --record` and `signoff run --release` at both levels, and every own check with its bad input. The command itself still exited with status 1, because its verdict took the word FAIL in the bad layout check's expected output for a failed step; the verdict was then fixed, and the release run of 1.1 is the first whole `make signoff` with the fix. `make signoff` at commit 61994d5 rebuilds release 1.0.

| Level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| `hzd_lane` | SIGNOFF PASS (29 checks) | SIGNOFF PASS (30 checks) |
| `hzd_top` | SIGNOFF PASS (30 checks) | SIGNOFF PASS (31 checks) |

Its main figures: top 3,828.00 x 2,744.28 um (10.505 mm2), setup +0.175 ns, hold +0.002 ns, 198.1 mW with the lanes, drops of 0.37%, 0.73% and 0.32%; lane as in release 1.1. The recording runs left `runs/signoff.csv` unchanged, and the views listings named commit 61994d5 with a clean checkout. The layouts equal, byte for byte in DEF and netlist and without difference in GDS, those of a first `make signoff` of commit 8a206d7 on the same RTL, which ended with three failed steps in the sign-off set-up (supply sources 1.44 um off the taps, two crossing entries missing, and the release run stopped after them).

## Targets

Every figure comes from the release run of 1.5 (commit 66cb6f6), unless its source says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload run | at least 450 Mpixel/s | 450.03 Mpixel/s | bench, `+test=workload` |
| Latency, uncontended | at most 1,048 cycles | 1,046 cycles | bench, `+test=latency` |
| Coverage, lines and branches | 90% | lane 100% and 98.63%, top 99.75% and 97.62%, with the extra benches; at a release, the main bench alone, lane 98.97% and 97.26%, top 99.49% and 97.39% | sign-off |
| Mutants | 26 of 30, 14 of 20 control | lane 30 and 19, top 29 and 18, with the extra benches; at a release lane 29 and 19, top 28 and 16; 1 survivor in the lane and 3 in the top listed | sign-off, `tb/pending` |
| Lane size (logic cells, DIFF_COLS = 3) | planned 16,000, ceiling 32,000 | 14,640 | sign-off |
| Top size (own logic cells) | planned 12,000, ceiling 24,000 | 12,170 | sign-off |
| Lane sign-off | SIGNOFF PASS | PASS: setup +0.166 ns, hold +0.045 ns, 44.6 mW, IR 0.06%, DRC with the kit's extra rules and LVS clean | `runs/release_1_5.rst` |
| Top sign-off | SIGNOFF PASS | PASS: setup +0.268 ns, hold +0.065 ns at the fast corner in every mode, 197.2 mW with the lanes, clock pin slew 70.7 ps, DRC with the kit's extra rules and LVS clean, antenna clean with the partitions' gate areas | `runs/release_1_5.rst` |
| Outline goals | lane 1.423 mm2, top 10.555 mm2, and top at most 9.0 mm2 (release 1.1) | lane 2,138.40 x 661.50 um (1.415 mm2), top 2,991.20 x 2,744.28 um (8.209 mm2) | sign-off |
| Hold between clk_pix and clk_cfg, fast corner (release 1.1) | at least +0.040 ns both ways | clk_pix to clk_cfg +0.102 ns, clk_cfg to clk_pix +0.130 ns | `make clock-insertion` |
| Flat timing, both levels, every mode | no negative slack; hold at least +0.040 ns at the fast corner (release 1.1) | setup +0.118 ns, hold +0.045 ns | `runs/release_1_5.rst` |
| Static IR drop | 0.6% lane, 1.0% top; 0.85% a rail at the top (release 1.1) | lane 0.06%, top 0.435% (VDD_LANE), 0.176% (VDD_AON), 0.415% (VSS) | sign-off |
| Idle power, standard cells | at most 15% of full load | 5.60 mW against 131.61 mW, 4.3% | `runs/release_1_5.rst` |
| Antenna, strict copy of the kit's deck (release 1.2) | no gate over 220, of which the help lets 200 to 220 stand | no gate marked in the partition's GDS or the top's | `make strict-antenna` |
| Isolation, four-state | no unknown at a top output | pass on the final netlists | `runs/release_1_5.rst` |
| Memory BIST, 14 SRAMs | all pass | pass on the final netlists | `runs/release_1_5.rst` |
| Scan shift, every chain | every chain shifts | 16 lane chains of 621, top chains 555, 555, 555, 552, 364 | `runs/release_1_5.rst` |
| Configuration reset crossing (DR-13) | no path from a register that `rst_cfg_n` clears to one it does not | 0 paths from 49 registers (378 paths at the freeze) | `runs/reset_crossing.rst`, `runs/release_1_5.rst` |
| Top-level fault tests, `make faults` | each fails on the RTL of the release it mends and passes on the mended RTL | `port_reset`, `bist_reset`, `lane_lag`, `cfg_copy`: 24, 4, 5 and 16 errors on release 1.2's RTL; `port_ready`: 56 errors on release 1.3's; 0 on release 1.4's and 1.5's | `runs/top_faults.rst`, `runs/release_1_4.rst` |
| BIST run length, `make faults` and `make mutants-bad` | 5,142 to 5,200 clk_pix cycles from the starting Update-DR to `cfg_irq`; the run fails on the `element_end` mutant | 5,183 cycles on the RTL, 3,139 on the mutant, which fails | `runs/release_1_5.rst` |
| Partition aspect ratio | 1.5:1 | 3.23:1 (open, DR-1) | `make lane-check-final` |

## Status

Closed for release 1.5: specification, interface manual, integration notes and review table (DR-1 to DR-21); reference model, self-checking bench, the extra bench that plants SRAM faults and watches the root gates, and the extra bench of the top-level faults; the RTL of every unit, frozen at commit b427cec and changed since by the DR-13 fix, the mends of the four top-level faults of release 1.2 and the mend of the AXI4-Lite acceptance inside `rst_pix_n` of release 1.3; constraints for every mode at both levels; both levels from synthesis through scan, clock tree, routing, post-route repair, fill and GDS, with every hand-off view (`make views`), the abstracts with antenna values; the sign-off of both levels; the project's own isolation, reset, scan shift, MBIST, flat timing, idle power, reset-crossing, strict antenna and layout checks on the final netlists and layout, each also seen to fail on a bad input; release 1.1's outline, trunks and hold margin in both clock directions; release 1.2's antenna repair; release 1.4's third post-route round and partition-input slew repair; release 1.5's diodes at the partition's SRAM pins, TopMetal2 strap spacing and BIST run-length test.

Open items stand in `tb/pending` with their figures: the 1.5:1 partition aspect ratio (DR-1), the mutant survivors (one in the lane, three in the top), among them the `first_line` condition that differs only on lines shorter than the interface allows. The LVS netlist of `make views` was not run through LVS. The kit's own antenna deck found no item in release 1.1's or release 1.2's GDS, run by hand after each release run and not part of `make signoff`; it was not run on the GDS of releases 1.3 to 1.5.

## Known issues

Faults that break the kit's rules or the project's limits while sign-off passes are listed here by name, with their figures, as long as a release has them. Release 1.5 has none that is known. The two found in release 1.4's layout are mended, and the release run of 1.5 shows both gone:

| Name | Release 1.4 | Release 1.5 |
|---|---|---|
| `hzd_lane` strict antenna, `g_stream[0].u_line_buffer.u_sram.u_macro/A_ADDR[8]` | 221 on Metal3 against 200, and in the top's GDS two gates at 219.8 and 205.6 | no gate marked in either GDS (`make strict-antenna`) |
| `hzd_top:drc:rule/TM2.bR` | 84 markers between the 8 um TopMetal2 straps, 4.0 um apart | 0, with the kit's extra rules in the `--record` run |

Sign-off runs the kit's extra DRC rules only in the `--record` runs of `make signoff`, since a `--release` run of over 10,000 cells leaves them out. Density rules, the kit's own antenna deck and LVS of the views' netlist are not run.

## Use

`make test` is the test command, run by `.ci/run`. It checks the lock, runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes `hzd_lane` through global and detailed placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed lane to the floorplan and scan targets, runs `signoff run --early` on the placed lane and on the top's synthesized netlist, runs the configuration reset crossing check on that netlist and on the frozen RTL's, which must fail, holds the verdict of `make signoff` to the steps tables of the release runs of 1.0 to 1.5, which pass, and to three bad ones (`make signoff-verdict`), runs the strict antenna check on a bare gate, which must fail, and on the same gate with a diode, which must pass (`make strict-antenna-bad`), and builds the fault bench from each deliberate RTL bug in `tests/mutants/`, whose named run must fail (`make mutants-bad`).

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | runs the bench in Verilator |
| `make probe`, `make faults` | run the extra benches in Verilator: the probes that plant SRAM faults and watch the root gates, and the tests of the top-level reset and table-copy faults found after releases 1.2 and 1.3, and of the BIST run's length |
| `make mutants-bad` | applies each patch of `tests/mutants/` to a copy of the RTL and needs the fault bench run that its header names to fail with the error text given there |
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
| `make strict-antenna`, `make strict-antenna-bad` | the stricter copy of the kit's antenna deck, made at run time, on the partition's GDS and on the top's, failing on a gate over 220; and on two small cases |

Build results go to `build/`, which is never committed.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review table |
| `rtl/` | SystemVerilog, one module a file |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/cases/` | the top-level bench, held in the lock with the pending list `tb/pending`, the extra benches `hzd_probe_tb` (locked) and `hzd_fault_tb`, and the generated cases |
| `tests/checks/` | benches of the own checks |
| `tests/mutants/` | deliberate RTL bugs for `make mutants-bad`, each with the fault bench run that must catch it |
| `constraints/` | SDC by level and mode |
| `upf/` | power intent of both domains |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and pictures |
