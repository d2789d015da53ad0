# vtx: virtio-net transmit engine

`vtx` takes transmit doorbells for 256 split virtqueues, walks their descriptor chains, reads frame data over a 512-bit AXI4 master, strips the virtio-net header, inserts the partial checksum and sends whole frames on a 512-bit AXI4-Stream. For each frame it writes the used entry, the packed shadow entry and the dirty-bitmap entries. The released design is `vtx4`, release 1.1: four lanes and 38 SRAM macros, closed flat on ASAP7 cut to seven metal layers at 1.4 GHz, on a 412.56 x 206.28 um outline with the host-DMA notch at the top right. It is the default design. `vtx`, release 1.0, is the same RTL at three lanes and builds with `DESIGN=vtx`.

![floorplan of vtx4, run 4E: macros, notch, pin strips and straps](runs/layout_vtx4.png)

The picture is drawn by `make floorplan-picture` from run 4E's final DEF, and [runs/routed_vtx4.png](runs/routed_vtx4.png) shows the routing.

## Targets and results

Every figure is from run 4E, `make DESIGN=vtx4 signoff` from a clean clone at commit "Offer a second place for the avail macro (AVAIL_PLACE = context) and report the fan-out on the placed layout". The release notes, [Release 1.1](doc/release_1.1.rst), give the check behind each figure and the project scripts' own readings.

| Target | Limit | Run 4E |
|---|---|---|
| Stream throughput | >= 35.8 B/cycle | 42.3 B/cycle |
| Merge efficiency | >= 0.98 | 1.000 |
| Doorbell to first descriptor read | <= 6 cycles | 6 |
| Setup at SS, 714 ps, 21 ps uncertainty | >= 0 | +18.6 ps |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +5.4 ps at FF (`m_axi_rdata[427]`), +15.6 ps at SS |
| Register clock | 250 MHz, asynchronous | timed at 4.0 ns, the crossings check passed |
| Scan shift | 100 MHz | setup +370.5 ps, hold +5.4 ps, 16 of 16 chains shift |
| Port budgets | AXI4 285 ps, doorbell 320 ps, stream 357 ps, register port 1.8 ns | every port timed, output setup +102.5 ps, output hold +47.9 ps |
| Placed setup at SS, ideal clocks | >= -36 ps | +12.7 ps |
| Outline | 2:1, notch 40% x 50% at top right | 412.56 x 206.28 um, notch from (247.536, 103.14) um |
| Die area | <= 85,103 um2 | 85,102.9 um2 |
| Starting utilization | 62% | 61.83% |
| SLVT share | <= 28% of cells | 10.0% |
| Signal layers | M2 to M7 | no wire shape off M2 to M7 |
| Strap shares | M7 <= 30%, M6 <= 20% of tracks | 20.2%, 10.8% |
| GDS layers | no M8, M9, V7 or V8 | none |
| Static IR drop | <= 2.5% a rail | VDD 1.98%, VSS 2.22% (estimate) |
| Macros | 38 | 38 |
| Placed cells | about 78,000 | 139,860 in sign-off's count, 168,037 final |
| Coverage, lines and branches | >= 90% | 99.91%, 99.91% |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 |
| DRC, LVS, router | 0 | 0 |
| Port buffers | every port buffered | 0 ports meet logic unbuffered |
| Final netlist against RTL | proved | proved |
| Control outputs after reset | none unknown | 19 of 19 known |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed |

## Status

**Release 1.1 is signed off.** Run 4E rebuilt every stage from synthesis to the GDS and gave SIGNOFF PASS in one whole run, and every project check passed after it ([Release sign-off of vtx4](runs/vtx4_release.rst)). `make DESIGN=vtx4 handoff` wrote the hand-off views from its layout and read each one back ([Integration](doc/integration.rst)).

Closed: sizing, the outline and its goal, the floorplan, setup and hold in both modes at both corners, the port budgets, IR drop, DRC and LVS, the proof of the final netlist, every project check and the hand-off views. The review of run 4B is settled ([Design review](doc/design_review.rst), Review of run 4B).

Open, with their figures in [signoff/pending](signoff/pending):

- `mutants-lane`: sign-off's mutant check reads the lane's variable-position byte store as zero, so the lane stays out of the draw. This is a tool limit, and the bench's `chains` run stands in.
- `mutants-seed2`: a second mutant draw catches 25 of 30, one under its bar. The two survivors that no bench test can reach are proved to change no output, one of them under AXI4 read order, but the check's own proof counts both.
- Hold at FF is met by 5.4 ps at an AXI4 read-data input, so the chip must check its input hold in flat timing (Integration, vtx4, release 1.1).
- Placed cells are about twice the plan's 78,000 ([Sizing by the first syntheses](runs/sizing.rst)).
- `signoff run --release` was not run.

**Release 1.2, ECO 1, is built and handed off, and not signed off: no checker proves its netlist equal to its RTL.** `vtx4_eco1` is `vtx4` with a transmitted-byte counter, `BYTE_COUNT` at 0x02C, added as a functional ECO on release 1.1's routed layout; `ID` reads 0x56540002 ([Release 1.2](doc/release_1.2.rst), [ECO 1](runs/eco1.rst)). `make eco1` rebuilds release 1.1's layout, checks it against its checksums and takes it through the ECO and the whole sign-off. Run E6, that command from a clean clone at commit "Try sign-off's two tool-limited checks again: the lane still reads byte 603 as 0x00...", gave `SIGNOFF OPEN vtx4_eco1: 29 passed; open: equiv` in 9,525 s of sign-off, with `frozen`, the four ECO goals and five faults of the project's own checks read and passed, setup +9.8 ps at SS and hold +6.1 ps at FF, IR drop 2.25% and mutants 28 of 30 with the counter in the draw. Every cell of the start kept its place and size: 1,268 cells were added and 220 removed, and 2,581 nets were routed again ([the ECO's cells and rerouted nets](runs/layout_vtx4_eco1.png)). The project's layout and netlist checks passed on its layout, and its hand-off views were written and read back. Run E5, at an earlier commit, built the same netlist and DEF byte for byte and gave the same figures, with `equiv` failing before its row was listed. Open for release 1.2:

- `vtx4_eco1:equiv:registers`: sign-off's equivalence check leaves 264 lane registers undecided against the patched synthesis, whose lanes are built another way than the start's. The cause is the project's flat netlist: any change of `vtx4`'s text redraws nearly the whole synthesis (93.6% of the registers' cones differ, 90.4% for a change of `ID` alone). Three attempts at that cause, judged on the syntheses, could not serve an ECO on release 1.1's layout; synthesis with the units kept, which left every unchanged unit byte for byte, is the fix for the next base release ([ECO 1](runs/eco1.rst), The equivalence miss at its cause). Those registers keep the start's cones gate for gate (`make same-cones`), and sign-off's `rtl` check passed.
- `equiv-eco1`: the project's own proof of the ECO netlist gets no answer, for the same cause (tried with each synthesis's hints and with both, up to 3,600 s).

Release 1.0, `vtx`, was signed off by run M at commit "Centre the macro clock buffers on their channel's strap pair", and again with its changed inputs by run U at the release 1.1 commit ([Release 1.0](doc/release_1.0.rst)).

RTL freeze is at commit "Count every read error and run a second flush for a request made during one". From there an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Build and test

Test command: `make test` (CI). For each design it runs the flow to the final layout, slack in both modes and corners, the equivalence proof, early sign-off and the project's layout checks, with sign-off's lock, design and bench checks. ECO 1 starts as soon as `vtx4`'s layout is routed, beside `vtx4`'s checks of it, with its lock, design and bench checks, its slack and the proof of its netlist as a listed miss. A dry run from a clean clone at commit "Record the cause of ECO 1's equivalence miss..." (empty HOME, build/ on an empty folder) passed all 20 steps in 1,807 s, 7 s over the aim of 30 minutes, with ECO 1's part last to end. The listed proof gets 300 s of that, since it gave no answer in 900 s or 3,600 s, and the whole sign-off keeps its 900 s. Before ECO 1 started early and the proof was cut, the command took 49 minutes.

Both designs are built from the same RTL, each with its lane count in config/, its flow settings in flow/DESIGN.mk and its sign-off configuration in signoff/DESIGN.toml. `make signoff` rebuilds the default design to GDS and runs the whole sign-off and the project's checks. For `vtx4` this takes about 2.5 hours at three sign-off jobs and about 28 GB, alone on the machine. `make handoff` writes the hand-off views, and `DESIGN=vtx` selects release 1.0's design.

The sign-off is the installed `signoff` command. The other tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). Documents are in [doc/](doc/) and run records in [runs/](runs/).
