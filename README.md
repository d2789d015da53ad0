# vtx: virtio-net transmit engine

`vtx` takes transmit doorbells for 256 split virtqueues, walks their descriptor chains, reads frame data over a 512-bit AXI4 master, strips the virtio-net header, inserts the partial checksum and sends whole frames on a 512-bit AXI4-Stream, writing used, packed shadow and dirty-bitmap entries for each frame. It is closed flat on ASAP7 cut to seven metal layers at 1.4 GHz, with three transmit lanes and 32 SRAM macros. **Run G is signed off**: a whole sign-off run gave SIGNOFF PASS with 28 checks passed (runs/signoff.rst). Two items stay open in signoff/pending.

![routed layout, run G](runs/routed.png)

Figures are from run G, the layout of commit "Widen the M7 straps to 0.544 um and count the bump pads that overhang the die" with the RTL of commit "Count every read error and run a second flush for a request made during one" and the bench of commit "Check every queue's index writes and the ports' quiet after the last flush" (runs/index.rst, runs/signoff.rst). The second mutant draw's figure is from the bench of commit "Catch three more mutants of the second draw with index-page, shadow-register and post-reset checks".

**RTL freeze** is at commit "Count every read error and run a second flush for a request made during one". From there an RTL change needs a reason from a report, a review or a failing test, written in its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream throughput | >= 35.8 B/cycle | 38.55 | bench `workload` |
| Merge efficiency | >= 0.98 | 47.444 / 47.262 = 1.004 | bench `merge` |
| Doorbell to AR | <= 6 cycles | 6 | bench `latency` |
| Setup, SS, 714 ps | >= 0 | +16.7 ps (sign-off), +5.7 ps (project script) | run G |
| Hold, FF | >= 0 | +10.6 ps (sign-off), +11.0 ps (project script) | run G |
| Placed setup, SS | >= -36 ps | +12.8 ps, ideal clocks | run G |
| Static IR drop | <= 2.5% a rail | VDD 1.86%, VSS 2.29% | run G, sign-off |
| Coverage | >= 90% lines and branches | 99.91%, 99.91% | sign-off |
| Mutants | >= 85% all, 70% control | 93%, 95% on the default draw; 83%, 80% on a second draw (listed) | sign-off |
| DRC, LVS, router | 0 | 0 | run G, sign-off |
| Placed cells | about 78,000 | 135,636 placed, 151,105 routed (ceiling 156,000) | run G |
| Starting utilization | 62% | 61.8% of the 58,177 um2 L-shaped core | floorplan check, run G |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed in one whole run with `patience = 3` (runs/signoff.rst) | run G |
| Equivalence, final netlist against RTL | proved | proved in 42 s, in CI (`make equiv`) | run G |

Closed: every unit at three lanes, all twelve bench runs, setup and hold on the routed layout in both modes at both corners, IR drop, DRC and LVS, the whole sign-off, the proof of the final netlist against the RTL, and the project's floorplan, scan shift, four-state, GDS layer and strap checks. Open, with their figures in signoff/pending: the lane is kept out of the mutant draw because sign-off cannot simulate its checksum store (a tool limit, seen again with sign-off 1.6d), and a second mutant draw catches 25 of 30, one under its bar. Placed cells are about twice the plan.

Test command: `make test` (CI). From a clean clone at commit "Prove equivalence of the final netlist in CI and drop its pending row" it passed all nine steps in 24 minutes, the equivalence proof among them. It needs the installed `signoff` command, OpenROAD-flow-scripts, OpenROAD, KLayout, Verilator and the tools listed in tools/README.rst, which also says which tool runs each step. `make signoff` rebuilds the layout and runs the whole sign-off and the project's own checks. Documents are in doc/ (doc/integration.rst for chip integration, with `make handoff`), run records in runs/.
