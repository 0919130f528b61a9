# Fergusonite-WSL window slicer and tile distributor

Fergusonite-WSL cuts sliding decoding windows out of a stream of surface-code
detection rounds and delivers them as 152-bit tile rows to eight decoder tiles
under credit flow control. It is built in ASAP7 at 1.0 GHz as one top level,
`wsl_top`, holding eight copies of the hardened partition `wsl_band` (four
`fakeram_256x128` history banks each, 32 in all). The specification is in
`doc/specification.rst`, the ports and registers in `doc/interface.rst`.

![wsl_band placed](doc/images/wsl_band_placed.png)
![wsl_top routed](doc/images/wsl_top_routed.png)

The partition after placement (run band-place-2): history banks grey on the
outer edge, slab FIFO orange, cutter green, history registers purple, address
generator red; ports on the spine edge to the west. The top after routing
(run top-eco-1, drawn from its final database by `flow/scripts/picture.py`):
partitions grey, the crossbar's ports and landing buffers the dense column
in the lower spine, the AXI registers under their pins in the north-west
corner, ingress and distributor in the north-east.

## Status

The design is not signed off. The partition passes sign-off whole in both
modes (band-route-2, rebuilt and signed off again in top-route-4 with the
same figures). The top is routed, repaired by its ECO stage, filled and
streamed (top-eco-1, database B: both sessions of the ECO stage), and
`signoff` has run whole on it in
both modes at every corner: SIGNOFF OPEN, 26 checks passing, among them
drc (no marker outside the rules that stock blocks break, 459 of 2,291
windows), routing, lvs, rtl, gatesim, mutants, power (102.6 mW) and ir
(VDD 1.28%, VSS 1.39% against 1.9%). Three checks miss, each in
`signoff/pending` with its figure: slack, with setup -272.0 ps at SS (the
partition row tag through its landing buffer and a port's arbitration
into another landing buffer's `freed_registered`: the tag crosses up to
600 um of spine to the crossbar at its south end before the arbitration)
and hold -11.6 ps at SS and -12.2 ps at FF on the row data into the
landing entries; electrical, with 40 pins over the slew limit and 20
outputs without a port buffer; clocks, with clock pin slew 128 ps at TT
against 60 ps on 252 register pins. The RTL is frozen at 89af108
(Specification, section 14); the testbench changed after it (cae80be) so
that no port is judged while the chains shift. Figures below name their
run and commit; top-eco-1 ran the flow of ad44207.

The targets against the figures measured so far are given below. Figures
after placement rest on estimated parasitics and ideal clocks, and the top's
rest on the partition's abstract, so they are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, partition placed | WNS >= -0.050 ns | +0.292 ns | band-place-2, c61f091 |
| core clock at SS, top placed (estimate) | WNS >= -0.050 ns | -0.0098 ns, TNS -0.010 ns (one decoder credit pin) | top-place-4, 89af108 |
| floorplan and scan targets (own check) | all | 29 of 29 partition; top 80 of 80 (70 um spine), 72 of 80 on the 105 um spine (the 8 partitions read PLACED, not fixed: a place-stage fault fixed in 779009e) | band-place-2, top-place-3, top-route-3 |
| window throughput | 128 cycles | 128 | bench unicast, 89af108 |
| first row after window start | 12 cycles | 7 | bench unicast, 89af108 |
| credit to next row | 4 cycles | 3 | bench unicast, 89af108 |
| SLVT share, partition | 32% | 1.0% | band-place-2, c61f091 |
| partition cells | 21,000 planned | 10,861 placed (9,962 synthesized, depth 16) | band-place-2, c61f091 |
| top's own cells | 17,000 planned, 34,000 ceiling | 51,920 synthesized (50,642 logic cells by sign-off's count, ceiling 51,000), 65,308 placed with buffers | top-place-4, 89af108 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor 90) | mutants-5 (CI run), c82c294 |
| partition routed: setup and hold slack (sign-off, SS/TT/FF, func and shift) | >= 0 | +190.7 ps, +1.7 ps | band-route-2, 2a4388d |
| partition sign-off, whole | SIGNOFF PASS | PASS (27 checks, the rest not applicable) | band-route-2, 2a4388d |
| partition static drop | 0.5% | 0.220% | band-route-2, 2a4388d |
| partition power, workload at TT | none (estimate: Specification, section 9.1) | 9.22 mW (banks 4.45 mW) | band-route-2, 2a4388d |
| coverage, lines and branches | 90% | 99.6%, 98.3% | mutants-4 run, 89af108 |
| top after the clock tree, 70 um spine (superseded): setup WNS at SS, hold WNS at FF | >= 0 | -184.7 ps, -6.6 ps | top-route-2, 72273d3 |
| top clock skew between top registers at SS, 70 um spine (superseded) | none set; tree report | 154 ps (954 to 1,108 ps) | top-route-2, 72273d3 |
| scan shift simulation | every chain | partition alone 4 of 4; top after the tree 48 of 48 (routed partitions) | band-route-2, top-route-2, 72273d3 |
| top placed on the 105 um spine: setup WNS at SS, hold WNS at FF before the tree (estimate) | WNS >= -0.050 ns | -82.6 ps (TNS -8.2 ns), -34.8 ps | top-route-3, 779009e |
| top after the clock tree, 105 um spine: setup WNS at SS, hold WNS at FF (func, shift) | >= 0 | -157.9 ps (TNS -50.5 ns), -11.1 ps, +5.0 ps | top-route-3, 779009e |
| top clock skew between top registers at SS, 105 um spine | none set; tree report | 102.9 ps (branch means 1,016.1 to 1,041.4 ps) | top-route-3, 779009e |
| top global routing, peak vertical demand beside the crossbar | none set; routability | 70 um spine: 92% of M3; 105 um with per-layer adjustments: 58% of M3, 67% of M5, 39% of M7 | top-route-2, top-route-3 |
| top routed on the 105 um spine: router DRC, antenna | 0 | 0 violations after 8 iterations (70 um spine: out of memory); no antenna rules in the kit | top-route-3, 779009e |
| top routed: setup WNS at SS, hold WNS at FF, func and shift (route stage's extraction) | >= 0 | -238.0 ps (TNS -86.1 ns), -67.5 ps, shift -29.5 ps | top-route-3, 779009e |
| top sign-off, whole | SIGNOFF PASS | not passed: slack, electrical, clocks, gatesim miss (signoff/pending); drc and ir not reported | top-route-3, 760143d and the final-stage fixes after it |
| top scan shift simulation on the routed netlist | every chain | 48 of 48 | top-route-3 |
| top flat timing | statement of work | fails its own annotation check (2,525 drivers partly annotated, the nets split at the partitions), no slack figure | top-route-3 |
| top static drop (sign-off ir, bumps as pad footprints on M9) | 1.9% | PASS: VDD 1.08%, VSS 1.32% at 103 mW | top-route-3 (second database) |
| partition rebuilt on a new machine, sign-off whole | SIGNOFF PASS | PASS (28 checks; setup +190.7 ps, hold +1.7 ps) | top-route-4, 6d48311 |
| top placed with the AXI and synchronizer anchors: setup WNS at SS (estimate) | WNS >= -0.050 ns | -224.3 ps (TNS -96.1 ns) | top-route-4, 6d48311 |
| top after the clock tree: setup WNS at SS, hold WNS at FF (func, shift), skew between top registers | >= 0; none set | -239.0 ps, -8.9 ps, +5.0 ps; 98.3 ps | top-route-4, 6d48311 |
| top routed: router DRC; setup WNS at SS, hold WNS at FF (route stage's extraction) | 0; >= 0 | 0 after 8 iterations; -270.0 ps (TNS -164.5 ns), -41.6 ps | top-route-4, 6d48311 |
| top sign-off, whole, before the ECO | SIGNOFF PASS | not passed: slack and electrical miss; see `runs/top-route-4.rst` for every check | top-route-4, b9b0337 |
| top static drop (sign-off ir, bumps as pad footprints on M9), before the ECO | 1.9% | PASS: VDD 1.17%, VSS 1.25% | top-route-4, b9b0337 |
| top scan shift simulation on the routed netlist, before the ECO | every chain | 48 of 48 | top-route-4, b9b0337 |
| top ECO stage, func session: setup WNS at SS, hold WNS at FF (estimate before its routing) | >= 0 | -212.8 ps, +5.0 ps | top-route-4, b9b0337 |
| top flat timing (own script), func at SS and FF, before the ECO | >= 0 | figures withdrawn: that run read the nets across the partition pins with half their parasitics; stitched (a8ca93a) on the same database, setup -280.0 ps, hold -30.1 ps at SS and -41.6 ps at FF | top-route-4, top-eco-1 |
| top ECO stage routed, func and shift sessions: setup WNS at SS, hold WNS at SS and FF in func, at FF in shift (stage's extraction) | >= 0 | -272.0 ps (TNS -134.3 ns), -5.6 ps, -7.4 ps, +4.9 ps; router 0 violations after 8 iterations | top-eco-1 (database B), ad44207 |
| top sign-off, whole, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: slack, electrical and clocks open (signoff/pending); 26 checks pass, drc, routing, lvs and rtl among them | top-eco-1 (database B), ad44207 |
| top setup and hold slack (sign-off) | >= 0 | setup -272.0 ps SS, -42.2 ps TT; hold -11.6 ps SS, -12.2 ps FF in func, -19.8 ps SS, -6.0 ps FF in shift | top-eco-1 (database B), ad44207 |
| top clock pin slew at TT (sign-off) | 60 ps | 128.4 ps on 252 of 9,224 pins; port register skew passes (34.5 ps for clk at SS) | top-eco-1 (database B), ad44207 |
| top static drop (sign-off ir, bumps as pad footprints on M9) | 1.9% | PASS: VDD 1.28%, VSS 1.39% at 102.6 mW | top-eco-1 (database B), ad44207 |
| top drc (the flow's deck, 459 of 2,291 windows) | no marker outside the stock rules | PASS (259,712 markers in 18 rules that stock blocks break) | top-eco-1 (database B), ad44207 |
| top scan shift simulation on the routed netlist | every chain | 48 of 48 | top-eco-1 (databases A and B), ad44207 |
| top flat timing (own script, stitched SPEF), after the ECO | >= 0 | setup -282.0 ps, hold -15.1 ps at SS in func; hold -14.8 ps FF in func, -23.3 ps SS and -26.1 ps FF in shift | top-eco-1 (database B), ad44207 |

Closed: specification, interface and review table; Murphi models of the
release protocol and the crossbar pipeline; reference model with its tests
and golden vectors; full-size RTL of both levels, frozen; the testbench's
twelve runs at both levels under sign-off, passing on the top's final
netlist too; the four-state check; constraints for both levels and modes;
both levels through placement; the partition through GDS and sign-off in
both modes, with its scan shift simulation and flat timing; coverage; the
top's scan stitching; the top routed, repaired and streamed with the
partitions, and signed off whole in both modes with drc, routing, lvs and
ir passing; the top's scan shift simulation; flat timing across the
hierarchy on one SPEF stitched at the partition pins; CI.

Open: the top's setup (-272.0 ps, the row tag's way to the crossbar at the
south end of the spine ahead of the arbitration; the flow has no remedy
for it, and a change of floorplan or of the RTL's row link is the next
step) and hold (-11.6 ps at SS, -12.2 ps at FF in func, -19.8 ps at SS in
shift, after the ECO); 20 outputs (scan_out among them) without a port
buffer, which the ECO stage does not yet add; 40 slew pins; clock pin
slew at TT on the leaves of the ports' output clocks, which the ECO's
upsizing left at 128 ps (46 drivers already at the largest buffer); the
ECO stage routes the whole die again in each of its two sessions (48 to
57 minutes, up to 47.7 GB, with a swap file added by hand), and its
estimate counts changed nets by wire load models, 49 ps short of the
routed setup; `make top-eco` and `make signoff` have not run end to end
in one make run (top-eco-1 ran the ECO stage's shift session by hand with
its own command); the planned cell counts, which the specification
corrects. The runs are in `runs/`.

Known weaknesses, found by reading the runs and not yet acted on: the
partition abstract's routing blockage covers its spine-edge pins and leaves
strips 0.9 to 1.1 um wide inside the outline open to the top's router; the
top's clock balance had not converged after its four rounds; the
partition's hold slack at FF is +1.7 ps, at the low end of what flat timing
is known to take away; the scan enable's slew at TT and FF is 0.29 to
0.31 ns against 0.32 ns; the top's shift group 0 carries 26% more flops
than group 3; the top's scan enable buffers are named like the nets they
drive, which Icarus rejects, so the scan shift simulation renames them in
its copy; region guides at the top diverge in global placement, so the
spine and strip logic is not fenced; four other age-order mutants of the
landing buffer that only merge two tags were found to survive the
testbench in a probe outside sign-off's draw; control mutant 90 (the band
cutter's busy flag stuck at 1) still survives.

## Build and test

The project needs the `signoff` command, Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and Debian's `python3-pytest`, `bc` and `rumur`. Only
SIGNOFF PASS from `signoff` counts as signed off; the project's own checks
cover what it does not measure. `build/` holds
every result and is never committed.

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, golden vectors, sign-off's lock, design, bench, coverage and mutants, the four-state check, the partition through placement with its checks, the target checks, the partition's views and sign-off's early run at both levels |
| `make model` | Murphi models of the release protocol and the crossbar pipeline (rumur; about 4 minutes, outside CI) |
| `make sim` | the testbench's twelve runs under Verilator, without sign-off |
| `make band-place` | partition: synthesis, floorplan, grid, scan swap, placement |
| `make band-final` | partition: scan stitching, clock tree, routing, fill and GDS (about 40 minutes) |
| `make band-views top-place` | partition views, then the top through placement |
| `make checks` | floorplan, layer, Vt and scan targets on the placed partition |
| `make top-eco` | top: the ECO stage on the routed database (port buffers, port register clocks, clock slew, setup and hold in func, hold in shift, incremental routing) |
| `make top-final` | top: scan stitching by shift group, clock tree, routing, the ECO stage, fill, GDS with the partitions, views (add `TOP_BAND_ODB=build/wsl_band/6_final.odb TOP_BAND_SPEF=build/wsl_band/8_route.spef` to build on the routed partition) |
| `make scan-shift-band scan-shift-top` | scan shift simulation of every chain on the routed netlists (Icarus) |
| `make flat-timing-band flat-timing` | flat timing in sta, func and shift at SS and FF; at the top on one SPEF in which `flow/scripts/flat_spef.py` joins the top's and each partition copy's halves of every net at the partition pin |
| `make handoff` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and plain SDC of each level |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the own checks and the hand-off views |

`.ci/run` installs the Debian packages and calls `make test`.
