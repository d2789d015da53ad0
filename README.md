# vtx: virtio-net transmit engine

`vtx` takes transmit doorbells for 256 split virtqueues, walks their descriptor chains, reads frame data over a 512-bit AXI4 master, strips the virtio-net header, inserts the partial checksum and sends whole frames on a 512-bit AXI4-Stream, writing used, packed shadow and dirty-bitmap entries for each frame. It is closed flat on ASAP7 cut to seven metal layers at 1.4 GHz, with three transmit lanes and 32 SRAM macros.

**Release 1.0 is signed off.** Run M, `make signoff` from a clean clone with an empty build folder at commit "Centre the macro clock buffers on their channel's strap pair", rebuilt every stage to GDS with the ECO, gave SIGNOFF PASS with 28 checks passed in one whole run, and every project check passed after it (runs/closing.rst). Two items stay open in signoff/pending, neither of them a failed sign-off check.

![routed layout, run M](runs/routed.png)

Every figure below is from run M at that commit unless the row says otherwise. Later commits change documents, run records, the survivor proofs in tests/mutants and the wording of the rows in signoff/pending, and after those the hold repair of the flow (runs/port_hold.rst), whose layouts have not had a whole sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | >= 35.8 B/cycle | 38.55 | sign-off `goals`, bench `workload` |
| Merge efficiency | >= 0.98 | 47.444 / 47.262 = 1.004 | sign-off `goals`, bench `merge` |
| Doorbell to first descriptor read | <= 6 cycles | 6 | sign-off `goals`, bench `latency` |
| Core clock, setup at SS, 714 ps, 21 ps uncertainty | >= 0 | +21.8 ps (sign-off), +15.4 ps (slack script) | sign-off `slack`, `make slack` |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +7.4 ps at FF, +20.4 ps at SS (sign-off); +7.6 and +20.6 ps (slack script) | sign-off `slack`, `make slack` |
| Register clock | 250 MHz, asynchronous | timed at 4.0 ns, worst `clk_reg` setup at SS +1,818 ps; the crossings check passed on all 91 crossings | sign-off `slack`, `crossings` |
| Scan shift mode | 100 MHz | setup +466.0 ps at SS, hold +7.4 ps at FF (sign-off); `scan_en` timed into all 35,556 SE pins, +5078.6 ps setup at SS and +40.1 ps hold at FF (slack script, run S); 16 of 16 chains shift | sign-off `slack`, `make slack`, `make scan-shift` |
| Port budgets | AXI4 285 ps, doorbell 320 ps, stream 357 ps, register port 1.8 ns | every port timed against the mean clock arrival with its budget; port skew 14.2 ps; output setup +76.5 ps at SS | sign-off port audit (`clocks`, `sdc`, `constrained`, `exceptions`) |
| Placed setup at SS, ideal clocks | >= -36 ps | +12.3 ps | placement stage |
| Outline | 2:1 box, notch of 40% x 50% at top right | 387.72 x 193.86 um, ratio 2.000, notch from (232.632, 96.93) um | `make check-floorplan`, hand-off abstract |
| Die area | <= 75,164 um2 | 75,163.4 um2 | sign-off `goals` |
| Starting utilization | 62% | 61.89% of the 58,177 um2 L-shaped core | `make check-floorplan` |
| SLVT share | <= 28% of cells | 11.9% of 152,343 final cells (12.3% placed) | `make check-floorplan` |
| Signal layers | M2 to M7 | 0 wire shapes off M2 to M7 in 157,101 nets, 0 nets above M7 | `make check-floorplan`, sign-off `routing` |
| Strap shares | M7 <= 30%, M6 <= 20% of tracks | M7 20.2%, M6 10.7% | `make check-straps` |
| GDS layers | no M8, M9, V7 or V8 shape | none | `make check-gds` |
| Static IR drop, macros at 1.5 and 3 mW | <= 2.5% a rail | VDD 2.00%, VSS 2.42% (estimates: the macros' power is the specified figure) | sign-off `ir` |
| Macro count | 38 in the plan | 32 at three lanes (Sizing) | `make check-floorplan` |
| Placed cells | about 78,000 (ceiling 156,000) | 152,343 final, 122,634 synthesized without buffers and ties | sign-off `placement`, `size` |
| Coverage | >= 90% of lines and branches | 99.91%, 99.91% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the second draw (seed 2) 25 of 30 and 17 of 20, listed | sign-off `mutants`; seed 2 by `--only mutants --seed 2` at the closing commit (runs/signoff/seed2_run_m.log) |
| DRC, LVS, router | 0 | 0 (DRC on 156 of 780 windows, as sign-off draws them) | sign-off `drc`, `lvs`, `routing` |
| Equivalence, final netlist against RTL | proved | proved in 33 s, with the checker's default treatment of unknowns | `make equiv` |
| Four-state run after reset | no unknown control output | 19 of 19 known | `make xprop` |
| Power, `workload` at TT | none specified | 131.3 mW, of which macros 49.7 mW (estimate) | sign-off `power` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed in one run | run M |

Closed: every unit at three lanes, the bench, setup and hold in both modes at both corners, the port budgets, IR drop, DRC and LVS, the outline goal, the whole sign-off from a clean clone, the proof of the final netlist against the RTL, the project's floorplan, scan shift, four-state, GDS layer and strap checks, and the hand-off views, which `make handoff` built from run M's layout and read back (runs/handoff.rst).

Open, with their figures in signoff/pending:

- `mutants-lane`: the lane is kept out of the mutant draw, because sign-off's mutants check reads the lane's variable-position byte store as zero and then fails the workload run with no mutant on. This is a tool limit, seen again with sign-off 1.6d on two machines (runs/signoff/lane_trial.log). The bench's `chains` run stands in, with checksums at odd and even `csum_start` and buffers at odd alignment.
- `mutants-seed2`: a second mutant draw catches 25 of 30, one under its bar. Of its two survivors that no bench test can reach, the avail one is proved to change no output and the dirty logger's to change none under AXI4 read order (tests/mutants), but the check's own proof still counts both.

Placed cells are about twice the plan's 78,000 and the macro count is 32 against 38, because the plan's four lanes did not fit the sign-off machine (runs/sizing.rst).

**RTL freeze** is at commit "Count every read error and run a second flush for a request made during one". From there an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Test command: `make test` (CI). From a clean clone at commit "Give the hand-off notes the figures of run M's layout" it passed all nine steps in 21 minutes at eight threads. It runs sign-off's lock, design, bench, coverage and mutants checks, the flow through detailed routing, the ECO and the final layout, slack in both modes and corners, the equivalence proof, early sign-off on the placed layout, and the floorplan, scan shift, four-state, GDS layer and strap checks. It needs the installed `signoff` command, OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator and the tools listed in tools/README.rst, which also says which tool runs each step. `make signoff` rebuilds the layout and runs the whole sign-off and the project's own checks (about 90 minutes at eight threads), and `make handoff` writes the hand-off views. Documents are in doc/ (doc/release_1.0.rst for this release, doc/integration.rst for chip integration), run records in runs/.
