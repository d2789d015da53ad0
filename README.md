# vtx: virtio-net transmit engine

`vtx` takes transmit doorbells for 256 split virtqueues, walks their descriptor chains, reads frame data over a 512-bit AXI4 master, strips the virtio-net header, inserts the partial checksum and sends whole frames on a 512-bit AXI4-Stream, writing used, packed shadow and dirty-bitmap entries for each frame. It is closed flat on ASAP7 cut to seven metal layers at 1.4 GHz. Two designs are built from the same RTL, each with its lane count in a configuration header (config/), its own flow settings (flow/DESIGN.mk) and sign-off configuration (signoff/DESIGN.toml):

| Design | Lanes | Macros | Outline (um) | Status |
|---|---|---|---|---|
| `vtx4` (default) | 4 | 38 | 412.56 x 206.28 | release 1.1: SIGNOFF PASS in run 4E, `make DESIGN=vtx4 signoff` from a clean clone at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout"; hand-off views written and read back |
| `vtx` | 3 | 32 | 387.72 x 193.86 | release 1.0: signed off by run M at commit "Centre the macro clock buffers on their channel's strap pair"; signed off again with its changed inputs (listed below) by run U, `make DESIGN=vtx signoff` from a clean clone at the release 1.1 commit: SIGNOFF PASS vtx, 28 passed |

`make` builds `vtx4`, the design at the requirements' planned size; `make DESIGN=vtx ...` builds, checks, signs off and hands off release 1.0's three-lane design. The release documents are doc/release_1.1.rst and doc/release_1.0.rst, chip integration is doc/integration.rst, and run records are in runs/.

## vtx4, release 1.1

**Release 1.1 is signed off.** Run 4E, `make DESIGN=vtx4 signoff` from a clean clone with `build/` linked to an empty folder at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout", rebuilt every stage from synthesis through the routed ECO to the GDS at seven threads and gave **SIGNOFF PASS vtx4: 28 passed** in one whole run with the outline goal read, in 152 minutes at three sign-off jobs with a peak of 27.5 GB; every project check passed after it (runs/vtx4_release.rst). `make DESIGN=vtx4 handoff` wrote the hand-off views from that layout and every read-back check passed (doc/integration.rst).

![floorplan of vtx4, run 4E: macros, notch, pin strips and straps](runs/layout_vtx4.png)

The picture is drawn by `make floorplan-picture` from run 4E's final DEF, and runs/routed_vtx4.png shows the routing. `vtx4` is the same RTL as `vtx` at `LANES` = 4, on the outline derived from its first synthesis: a 66,002 um2 L-shaped core at 61.83% starting utilization, with the notch at the top right 40% of the width and 50% of the height (doc/floorplan.rst, Four lanes).

Every figure below is from run 4E at that commit unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | >= 35.8 B/cycle | 42.3 | sign-off `goals`, bench `workload` |
| Merge efficiency | >= 0.98 | 62.5 / 62.5 = 1.000 | sign-off `goals`, bench `merge` |
| Doorbell to first descriptor read | <= 6 cycles | 6 | sign-off `goals`, bench `latency` |
| Core clock, setup at SS, 714 ps, 21 ps uncertainty | >= 0 | +18.6 ps (sign-off), +15.0 ps (slack script) | sign-off `slack`, `make slack` |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +5.4 ps at FF at `m_axi_rdata[427]`, +15.6 ps at SS (sign-off); +6.2 and +16.2 ps (slack script). The ECO keeps 5 ps at FF on sign-off's extraction for the chip's flat timing | sign-off `slack`, `make slack` |
| Register clock | 250 MHz, asynchronous | timed at 4.0 ns; the crossings check passed | sign-off `slack`, `crossings` |
| Scan shift mode | 100 MHz | setup +370.5 ps at SS, hold +5.4 ps at FF (sign-off); `scan_en` timed into all 40,999 SE pins, +4,674.6 ps setup at SS and +25.2 ps hold at FF (slack script); 16 of 16 chains shift | sign-off `slack`, `make slack`, `make scan-shift` |
| Port budgets | AXI4 285 ps, doorbell 320 ps, stream 357 ps, register port 1.8 ns | every port timed against the mean clock arrival with its budget; port skew 11.2 ps; output setup +102.5 ps at SS, output hold +47.9 ps at FF | sign-off port audit (`clocks`, `sdc`, `constrained`, `exceptions`), `slack` |
| Placed setup at SS, ideal clocks | >= -36 ps | +12.7 ps | placement stage |
| Outline | 2:1 box, notch of 40% x 50% at top right | 412.56 x 206.28 um, ratio 2.000, notch from (247.536, 103.14) um | `make check-floorplan`, hand-off abstract |
| Die area | <= 85,103 um2 | 85,102.9 um2 | sign-off `goals` |
| Starting utilization | 62% | 61.83% of the 66,002 um2 L-shaped core | `make check-floorplan` |
| SLVT share | <= 28% of cells | 10.0% of 168,037 final cells (12.6% placed) | `make check-floorplan` |
| Signal layers | M2 to M7 | 0 wire shapes off M2 to M7 in 173,871 routed nets, 0 nets above M7 | `make check-floorplan`, sign-off `routing` |
| Strap shares | M7 <= 30%, M6 <= 20% of tracks | M7 20.2%, M6 10.8% | `make check-straps` |
| GDS layers | no M8, M9, V7 or V8 shape | none | `make check-gds` |
| Static IR drop, macros at 1.5 and 3 mW | <= 2.5% a rail | VDD 1.98%, VSS 2.22% (estimates: the macros' power is the specified figure) | sign-off `ir` |
| Macro count | 38 | 38, R0 or MY, 18 mirrored pairs and 2 single | `make check-floorplan` |
| Placed cells | about 78,000 (ceiling 156,000) | 139,860 in sign-off's count (buffers and ties aside, under its bar of 234,000), 140,179 synthesized, 168,037 final | sign-off `size`, `placement` |
| Coverage | >= 90% of lines and branches | 99.91%, 99.91% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the second draw (seed 2, on `vtx`) 25 of 30 and 17 of 20, listed | sign-off `mutants` |
| DRC, LVS, router | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| Port buffers | every port buffered | 0 ports meet logic unbuffered | sign-off `electrical` |
| Equivalence, final netlist against RTL | proved | proved in 32 s | `make equiv` |
| Four-state run after reset | no unknown control output | 19 of 19 known | `make xprop` |
| Power, `workload` at TT | none specified | 150.6 mW, of which macros 58.8 mW (estimate) | sign-off `power` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed in one run; 152 min at three jobs, 27.5 GB peak | run 4E |

Closed for `vtx4`: sizing, the outline and its locked goal, the floorplan with 38 macros, placement within the period, routing to GDS with no violation, setup and hold in both modes at both corners with the ECO's hold margin read by sign-off, the port budgets, IR drop, DRC and LVS, the whole sign-off from a clean clone, the proof of the final netlist against the RTL, every project check, and the hand-off views, which `make DESIGN=vtx4 handoff` built from run 4E's layout and read back. The review of run 4B is settled (doc/design_review.rst, Review of run 4B): the ECO and the final SPEF now use sign-off's extraction (runs/hold_extraction.rst), and the avail macro stays between the lane rows after a trial of another place (runs/avail_trial.rst).

Open for `vtx4`, and for `vtx` too since both share the RTL and the bench, with their figures in signoff/pending:

- `mutants-lane`: the lane is kept out of the mutant draw, because sign-off's mutants check reads the lane's variable-position byte store as zero and then fails the workload run with no mutant on. This is a tool limit, seen again with sign-off 1.6d on three machines (runs/signoff/lane_trial.log). The bench's `chains` run stands in, with checksums at odd and even `csum_start` and buffers at odd alignment.
- `mutants-seed2`: a second mutant draw catches 25 of 30, one under its bar. Of its two survivors that no bench test can reach, the avail one is proved to change no output and the dirty logger's to change none under AXI4 read order (tests/mutants), but the check's own proof still counts both.

Also open: hold at FF is met by 5.4 ps at an AXI4 read-data input in the block alone, so the chip must check the read-data, write-response, register and doorbell inputs in its flat timing (doc/integration.rst, vtx4, release 1.1). Placed cells are about twice the plan's 78,000 (runs/sizing.rst, doc/plan.rst, Size). `signoff run --release` was not run. The whole sign-off of `vtx4` needs about 28 GB and runs three jobs at a time, alone on the machine (runs/sizing.rst).

## vtx, release 1.0

**Release 1.0 is signed off.** `make DESIGN=vtx ...` builds it. Run M, `make signoff` (now `make DESIGN=vtx signoff`) from a clean clone with an empty build folder at commit "Centre the macro clock buffers on their channel's strap pair", rebuilt every stage to GDS with the ECO, gave SIGNOFF PASS with 28 checks passed in one whole run, and every project check passed after it (runs/closing.rst). Two items stay open in signoff/pending, neither of them a failed sign-off check.

![floorplan of vtx, run M: macros, notch, pin strips and straps](runs/layout_vtx.png)

The picture is drawn by `make DESIGN=vtx floorplan-picture` from run M's final DEF, and runs/routed.png shows the routing.

Every figure below is from run M at that commit unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | >= 35.8 B/cycle | 38.55 | sign-off `goals`, bench `workload` |
| Merge efficiency | >= 0.98 | 47.444 / 47.262 = 1.004 | sign-off `goals`, bench `merge` |
| Doorbell to first descriptor read | <= 6 cycles | 6 | sign-off `goals`, bench `latency` |
| Core clock, setup at SS, 714 ps, 21 ps uncertainty | >= 0 | +21.8 ps (sign-off), +15.4 ps (slack script) | sign-off `slack`, `make slack` |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +7.4 ps at FF, +20.4 ps at SS (sign-off); +7.6 and +20.6 ps (slack script) | sign-off `slack`, `make slack` |
| Register clock | 250 MHz, asynchronous | timed at 4.0 ns, worst `clk_reg` setup at SS +1,818 ps; the crossings check passed on all 91 crossings | sign-off `slack`, `crossings` |
| Scan shift mode | 100 MHz | setup +466.0 ps at SS, hold +7.4 ps at FF (sign-off); `scan_en` timed into all 35,556 SE pins, +4833.2 ps setup at SS and +45.8 ps hold at FF (slack script on the test command's layout, see below); 16 of 16 chains shift | sign-off `slack`, `make slack`, `make scan-shift` |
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
| Macro count | 38 in the plan | 32 at three lanes; 38 in `vtx4` | `make check-floorplan` |
| Placed cells | about 78,000 (ceiling 156,000) | 152,343 final, 122,634 synthesized without buffers and ties | sign-off `placement`, `size` |
| Coverage | >= 90% of lines and branches | 99.91%, 99.91% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the second draw (seed 2) 25 of 30 and 17 of 20, listed | sign-off `mutants`; seed 2 by `--only mutants --seed 2` at the closing commit (runs/signoff/seed2_run_m.log) |
| DRC, LVS, router | 0 | 0 (DRC on 156 of 780 windows, as sign-off draws them) | sign-off `drc`, `lvs`, `routing` |
| Equivalence, final netlist against RTL | proved | proved in 33 s, with the checker's default treatment of unknowns | `make equiv` |
| Four-state run after reset | no unknown control output | 19 of 19 known | `make xprop` |
| Power, `workload` at TT | none specified | 131.3 mW, of which macros 49.7 mW (estimate) | sign-off `power` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed in one run | run M |

Closed: every unit at three lanes, the bench, setup and hold in both modes at both corners, the port budgets, IR drop, DRC and LVS, the outline goal, the whole sign-off from a clean clone, the proof of the final netlist against the RTL, the project's floorplan, scan shift, four-state, GDS layer and strap checks, and the hand-off views, which `make handoff` (now `make DESIGN=vtx handoff`) built from run M's layout and read back (runs/handoff.rst).

Open for release 1.0: the same two rows of signoff/pending as for `vtx4` (`mutants-lane` and `mutants-seed2`, above), and placed cells about twice the plan's 78,000 at three lanes (runs/sizing.rst, doc/plan.rst, Size).

### Inputs of vtx changed since release 1.0, signed off by run U

These build inputs of `vtx` changed after run M. **Run U signs them off**: `make DESIGN=vtx signoff` from a clean clone with `build/` linked to an empty folder at the release 1.1 commit, "Release 1.1: vtx4 signed off by run 4E with its outline goal and handed off; README, release and integration notes lead with it", gave **SIGNOFF PASS vtx: 28 passed** in one whole run, 71 minutes at eight jobs with a peak of 39.3 GB, and every project check passed after it (runs/vtx_second_signoff.rst). Its figures against run M's: setup at SS +15.2 ps (+21.8), hold at FF +6.2 ps (+7.4), shift setup +469.3 ps (+466.0), IR drop 2.00% and 2.40% (2.00%, 2.42%), power 130.0 mW (131.3), die area 75,163 um2, coverage 99.91% and 99.91%, mutants 28 of 30 and 19 of 20, 146,569 final cells (152,343). The target table above keeps run M's figures, those of release 1.0's own layout; the hand-off views of run U's layout were not written.

- The package reads `LANES` (still 3) from config/vtx, and the flow and sign-off settings that both designs share moved to flow/common.mk and signoff/common.toml. At commit "Build the four-lane derivative vtx4 from the same RTL" the rebuilt netlist and placed layout were byte for byte run M's.
- Hold repair: the repairs before routing aim just under the uncertainty, the route estimates load the extraction rules, and hold from the data inputs is repaired in the routed ECO alone in two passes. On `vtx` this takes `m_axi_bvalid` to `u_wrpath.b_id[5]` from four hold buffers to two and the hold buffers from 13,146 to 7,241 (runs/port_hold.rst, run R). The `port-hold-buffers` row is closed.
- The ECO and the final SPEF are extracted as sign-off extracts them, so that the ECO's 5 ps of hold at FF holds in sign-off. On the test command's layout of `vtx` (run T) the slack script reads +11.4 ps of setup at SS and +6.2 ps of hold at FF, and sign-off's `slack` check alone +15.2 and +6.2 ps, where it read +4.7 ps of hold before (runs/hold_extraction.rst).
- Shift mode times `scan_en` as an input of both clocks with its 2.5 ns budget, and `make slack` fails unless all 35,556 SE pins are timed at SS and FF (runs/scan_enable.rst). The hand-off's stand-alone shift SDCs carry it.
- The ECO buffers any port again that meets logic directly. It buffers none on `vtx`.
- The pin script's comment on `clk_core` was corrected; the pin stays.
- `make` with no `DESIGN` now builds `vtx4`; every command for `vtx` takes `DESIGN=vtx`.

**RTL freeze** is at commit "Count every read error and run a second flush for a request made during one". From there an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Test command: `make test` (CI). From a clean clone at the release commit, "Release 1.1: vtx4 signed off by run 4E with its outline goal and handed off; README, release and integration notes lead with it", with an empty HOME and `build/` linked to an empty folder, `.ci/run` passed all 18 steps, nine for each design, in 23 minutes, with `vtx` at eight threads and `vtx4` at seven side by side. Its slack script read the same figures as runs T and 4E: `vtx` +11.4 ps setup at SS and +6.2 ps hold at FF, `vtx4` +15.0 and +6.2. For each design it runs the flow through detailed routing, the ECO and the final layout, slack in both modes and corners (with every SE pin timed from `scan_en` in shift mode), the equivalence proof, early sign-off on the placed layout, and the floorplan, scan shift, four-state, GDS layer and strap checks; sign-off's lock, design and bench checks run for both designs, and its coverage and mutants checks for `vtx`. It needs the installed `signoff` command, OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator and the tools listed in tools/README.rst, which also says which tool runs each step. `make signoff` rebuilds the default design's layout and runs the whole sign-off and the project's own checks (about 2.5 hours for `vtx4` at three sign-off jobs, about 90 minutes for `vtx` at eight), and `make handoff` writes the hand-off views; `DESIGN=vtx` selects release 1.0's design. Documents are in doc/ (doc/release_1.1.rst and doc/release_1.0.rst for the releases, doc/integration.rst for chip integration), run records in runs/.
