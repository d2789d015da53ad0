# vtx: virtio-net transmit engine

`vtx` takes transmit doorbells for 256 split virtqueues, walks their descriptor chains, reads frame data over a 512-bit AXI4 master, strips the virtio-net header, inserts the partial checksum and sends whole frames on a 512-bit AXI4-Stream. For each frame it writes the used entry, the packed shadow entry and the dirty-bitmap entries. The released design is `vtx4`, release 1.3: four lanes and 38 SRAM macros, closed flat on ASAP7 cut to seven metal layers at 1.4 GHz, on a 412.56 x 206.28 um outline with the host-DMA notch at the top right. It is the default design. `vtx` is the same RTL at three lanes and builds with `DESIGN=vtx`.

![floorplan of vtx4, run 4F: macros, notch, pin strips and straps](runs/layout_vtx4.png)

The picture is drawn by `make floorplan-picture` from run 4F's final DEF, and [runs/routed_vtx4.png](runs/routed_vtx4.png) shows its routing.

## Targets and results

Every figure is from run 4F, `make signoff` from a clean clone at commit "Merge remote-tracking branch 'walk2/trial' into trial" (the release 1.3 RTL), unless the row says otherwise. The release notes, [Release 1.3](doc/release_1.3.rst), and the run record, [Release 1.3](runs/release_1_3.rst), give the check behind each figure.

| Target | Limit | Run 4F |
|---|---|---|
| Stream throughput | >= 35.8 B/cycle | 43.0 B/cycle, the lower of the spread and full-ring phases |
| Merge efficiency | >= 0.98 | 1.000 |
| Doorbell to first descriptor read | <= 6 cycles | 6 |
| Setup at SS, 714 ps, 21 ps uncertainty | >= 0 | +21.7 ps (slack script +16.1 ps) |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +6.0 ps at FF (a scan path in the commit unit), +11.0 ps at SS |
| Register clock | 250 MHz, asynchronous | timed at 4.0 ns, the crossings check passed with each reset's entry narrowed to its own synchronizers |
| Scan shift | 100 MHz | setup +380.8 ps, hold +6.0 ps, `scan_en` timed into 42,198 SE pins, 16 of 16 chains shift |
| Port budgets | AXI4 285 ps, doorbell 320 ps, stream 357 ps, register port 1.8 ns | every port timed, output setup +91.3 ps, output hold +47.9 ps |
| Placed setup at SS, ideal clocks | >= -36 ps | +15.3 ps |
| Outline | 2:1, notch 40% x 50% at top right | 412.56 x 206.28 um, notch from (247.536, 103.14) um |
| Die area | <= 85,103 um2 | 85,102.9 um2 |
| Starting utilization | 62% | 63.38%, listed as open |
| SLVT share | <= 28% of cells | 11.4% |
| Signal layers | M2 to M7 | no wire shape off M2 to M7 |
| Strap shares | M7 <= 30%, M6 <= 20% of tracks | 20.2%, 10.8% |
| GDS layers | no M8, M9, V7 or V8 | none |
| Static IR drop | <= 2.5% a rail | VDD 2.02%, VSS 2.29% (estimate) |
| Power, workload at TT | | 157.3 mW, 58.8 mW of it in the macros (estimate) |
| Macros | 38 | 38 |
| Placed cells | about 78,000 | 148,656 in sign-off's count, 175,613 final |
| Coverage, lines and branches | >= 90% | 99.71%, 99.83% |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 |
| DRC, LVS, router | 0 | 0 |
| Final netlist against RTL | proved | proved (sign-off's `equiv`, 41,757 of 41,757 registers; the project's proof passed in 36 s) |
| Control outputs after reset | none unknown | 19 of 19 known |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed |

## Status

**Release 1.3 is signed off.** Run 4F rebuilt every stage of `vtx4` from synthesis to the GDS at release 1.3's RTL and ran the whole sign-off and the project's checks ([Release 1.3](runs/release_1_3.rst)). `make handoff` wrote the hand-off views from its layout and read each one back ([Integration](doc/integration.rst), vtx4, release 1.3).

Release 1.3 mends seven faults found at the ports, each with a bench test that failed before its mend: the stream rate with a few queues a lane and rings kept full, a chain waiting for a full lane that held back every lane, doorbell floods that stopped the queues and the register port, a doorbell that made a disabled queue's set-up writes fail, a core reset that could leave the register port stuck, a register reset that could leave a `Q_USED_INDEX` write half done, and the used entry's length, now 0. The changed plan was reviewed, and the review's two faults in the RTL are mended with tests of their own ([Design review](doc/design_review.rst), Review of release 1.3). ECO 1's byte counter is now part of the RTL, and `ID` reads 0x56540003.

Closed: the seven faults and the review's findings but X2, setup and hold in both modes at both corners, the port budgets, IR drop, DRC and LVS, the crossings with each reset's entry narrowed to its own synchronizers, the proof of the final netlist, the project's checks and the hand-off views.

Open, with their figures in [signoff/pending](signoff/pending) where they are listed:

- `utilization-vtx4` and `utilization-vtx`: the starting utilization is 63.38% (`vtx`: 63.53%) against the specified 62%. The outlines are frozen by their die-area goals, and release 1.3's mends added about 1,000 um2 of cells, most of it in the commit unit.
- The throughput figure assumes a host that interleaves the read beats of different IDs (Plan, Throughput). A host that returns each burst whole, the oldest ready burst first, gets 32.0 B/cycle at four lanes and at three ([Design review](doc/design_review.rst), X2), and eight used-index entries cover write responses up to about 230 cycles at the port rate (X3).
- Hold at FF is met by 6.0 ps, so the chip must check the block's input hold in flat timing (Integration, vtx4, release 1.3).
- Four mutants of the draw survived, at its bar of 26 of 30: one in the avail unit's new doorbell gate (`fill_ahead` stuck at 1), one in its queue compare (`at_or_after`), one in the walk's new lane hold (`ask_withdrawn` stuck at 1 in the holder's next state) and one bit of a dirty-logger slot. The check passed, and the survivors have no better test yet.
- `mutants-lane`: sign-off's mutant check reads the lane's variable-position byte store as zero, so the lane stays out of the draw. This is a tool limit, and the bench's `chains` run stands in.
- `mutants-seed2`: a second mutant draw caught 25 of 30 at release 1.1, one under its bar, and was not drawn again at release 1.3.
- The `reset_core` run fails with `+seed=2` on both designs, because the bench can lower the core reset on a `clk_core` edge, which its own check of the port gates does not allow for. The released runs use seed 1.
- `vtx` at three lanes has no whole sign-off at release 1.3's RTL. Its steps of the test command passed at the release commit: sign-off's lock, design, bench, coverage and mutants, slack (setup +21.1 ps at SS, hold +6.1 ps at FF), the equivalence proof, early sign-off and the layout and netlist checks.
- No bench run reaches the refusal of a register request that waits for the core when the register side sees a core reset (rtl/vtx_regs.sv, lines 144 to 147, uncovered in run 4F). The mend of the stuck register port rests there on the crossing check and on reasoning.
- Placed cells are about twice the plan's 78,000 ([Sizing by the first syntheses](runs/sizing.rst)).
- `signoff run --release` was not run.

Release 1.2 (`vtx4` with ECO 1 on release 1.1's layout) was handed off and not signed off, since no checker proved its netlist equal to its RTL ([Release 1.2](doc/release_1.2.rst)). Its rows `vtx4_eco1:equiv:registers` and `equiv-eco1` stay in signoff/pending for that release. ECO 1's scripts and patches (eco/, flow/vtx4_eco1.mk, signoff/vtx4_eco1.toml, the trial patches in runs/eco1_trials) stay in the tree outside the build and CI, and run with `make eco1` at commit "Give the two syntheses' latest paths in ECO 1's record as a table of their figures and gates...". Release 1.1 was signed off by run 4E, and release 1.0, `vtx`, by runs M and U ([Release 1.1](doc/release_1.1.rst), [Release 1.0](doc/release_1.0.rst)).

RTL freeze is at commit "Count every read error and run a second flush for a request made during one". From there an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Build and test

Test command: `make test` (CI). For each design it runs the flow to the final layout, slack in both modes and corners, the equivalence proof, early sign-off and the project's layout and netlist checks, with sign-off's lock, design and bench checks, and coverage and mutants on `vtx`: nine steps a design, both designs side by side. It has not been timed from a clean clone at release 1.3's commit. Its `vtx` part took 2,569 s beside run 4F's flow and failed only its slack step, on a race in the slack recipe that is now mended, and passed that step alone afterwards; `vtx4`'s steps ran within run 4F and as early sign-off on its placed layout.

Both designs are built from the same RTL, each with its lane count in config/, its flow settings in flow/DESIGN.mk and its sign-off configuration in signoff/DESIGN.toml. `make signoff` rebuilds the default design to GDS and runs the whole sign-off and the project's checks. For `vtx4` this took 13,541 s (3.8 hours) with a peak of 28.9 GB in run 4F at three sign-off jobs, beside other runs for its first hour. `make handoff` writes the hand-off views, and `DESIGN=vtx` selects the three-lane design.

The sign-off is the installed `signoff` command. The other tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). Documents are in [doc/](doc/) and run records in [runs/](runs/).
