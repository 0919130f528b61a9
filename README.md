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
(run drain-idle-4, drawn from the drain idle ECO's final database by
`flow/scripts/picture.py`):
partitions grey, the crossbar's ports and landing buffers the dense column
in the lower spine, the AXI registers under their pins in the north-west
corner, ingress and distributor in the north-east.

## Status

The design is not signed off. Each figure below names its run and the
commit it was made from; the runs are recorded in `runs/`.

The design is the RTL frozen at 0f7fb33 with one ECO, drain idle
(design review D13): with the frozen RTL a first beat taken on the first
edge of a drain was lost to the drain, and the next run could deliver
wrong rows. The ECO's RTL and testbench are patches in `eco/drain_idle`,
which make applies to a copy (`make eco-src`); its testbench's drain race
fails on the frozen RTL and passes on the copy. Its layout is the frozen
final database with the ingress idle gate replaced and with the timing
edits of `eco/drain_idle/timing.txt`: the credit inputs' capture
registers of ports 0, 1, 4, 5, 6 and 7, which the frozen top clocks at the
end of 70 to 110 um wires along the south edge, get buffer chains of their
own; each credit and acknowledge input gets the hold buffers that its
window then allows; buffers half way on the nets over the slew limit and
a leaf buffer for port 0's granted_band registers; 67 nets routed again
(`eco/drain_idle/eco.py`, `make eco-final`).

The frozen final database was rebuilt from an empty build folder with the
committed files of 31db30b (run top-route-10: about eleven hours of runs
for the top, four repair rounds each with a full detailed routing). It
reads worse than top-eco-4, the earlier build whose figures the project
had stated, and run drain-idle-4 found two causes: top synthesis read the
partition's Liberty view where it existed, and make did not list the view
as an input, so the rebuild's stages started from another netlist (60,661
cells, made before the views, against top-eco-4's 60,903); and the
rebuild's third round left those credit registers on relays and long
leaves whose wire makes them 40 to 60 ps late at FF against sign-off's
budget reference while on time at SS, a window that no data path delay
meets, where every one of its setup and hold misses lies. Top synthesis
now always takes the partition's ports from its RTL, which gives the
frozen netlist byte for byte (c52f0a0), and the ECO mends the clocks.

The ECO's whole sign-off (`signoff/wsl_top_drain_idle.toml`, on d178c6b,
whose ECO files are e4ad0f2's) gives SIGNOFF OPEN: 28 checks pass, bench, faults, equivalence, the
frozen check, routing, drc, lvs, ir and electrical among them; slack and
clocks are open (signoff/pending). Against the figures stated before the
ECO (top-eco-4), every hold figure, the slew and the register clock pin
slew now meet them; setup at SS misses by 1.6 ps (port 7's credit input)
and the port register skew at FF by 22 ps (port 5's dec_valid register,
left on the relay leaf that the ECO took port 4's credit register off;
moving it onto the chain is the next edit, not laid out).
The frozen top's own configuration (`signoff/wsl_top.toml`, on de0b91b,
top-route-10) gives SIGNOFF OPEN with 25 checks passing and slack, clocks
and electrical open.

| item (sign-off unless named) | limit | stated before the ECO (top-eco-4) | frozen top (top-route-10) | drain idle ECO (drain-idle-4) |
|---|---|---|---|---|
| setup, func, SS | >= 0 | -13.6 ps, 2 endpoints | -19.0 ps, 7 | -15.2 ps, 16 (misses the stated figure) |
| hold, func, TT | >= 0 | -4.6 ps, 6 | -10.3 ps, 6 | -1.8 ps, 2 |
| hold, func, FF | >= 0 | -20.6 ps, 9 | -36.5 ps, 15 | -18.7 ps, 15 |
| hold, shift, TT | >= 0 | -3.5 ps, 8 | -13.8 ps, 11 | -1.5 ps, 4 |
| hold, shift, FF | >= 0 | -24.4 ps, 12 | -31.8 ps, 16 | -23.5 ps, 13 |
| port register skew, FF | 50 ps | 53.1 ps, 2 registers | 63.0 ps, 2 | 75.1 ps, 1 (misses the stated figure) |
| register clock pin slew, TT | 60 ps | 93.6 ps, 4 pins | 135.3 ps, 5 | 66.0 ps, 2 |
| slew | 0.32 ns | 3 pins at SS (0.341 ns); TT, FF pass | 12 at SS, 7 TT, 6 FF (0.478 ns) | passes |
| project's flat timing, hold, func, FF | >= 0 | -50.4 ps | -57.2 ps (drain-idle-3) | -39.2 ps |
| project's drop maps, top's own grid, func at 1.25 times | 2.375% | VDD 2.15%, VSS 2.41% | not run | VDD 2.00%, VSS 2.29% |

The hand-off views of both levels are written from the ECO's final
database and the partition's (`make eco-post-checks` on e4ad0f2, which
runs `make handoff` on the ECO's folder). The constraints are written one
mode and one corner a file, in a session of that corner, and each of the
twelve files names the reference register that sign-off names at its
mode and corner; the top's six, read back with the hand-off netlist and
SPEF, give sign-off's setup and hold figures to 0.01 ps in both modes at
every corner (drain-idle-4). The shift files need the kit's clock gate
arcs read as sign-off reads them (integration notes, section 1).

The following table gives the targets against the figures of
drain-idle-4 (its sign-off, post-checks and drop maps on e4ad0f2 and
d178c6b) and of top-route-10 (the frozen design's stages, flow of
31db30b) unless a row names another run. Figures after placement rest on estimated
parasitics, ideal clocks and the partition's abstract, so they are
estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| every round taken as a drain begins is delivered and released before STATUS.idle (design review D13) | every case | PASS, 12 bench runs, the drain race of +test=framing over 16 cases in both phases of `syn_ready`; the frozen RTL fails it, as the fault check of the ECO's configuration requires | drain-idle-4 sign-off (bench and faults), d178c6b; first run drain-idle-1, fc69ac1 |
| drain idle ECO laid out and signed off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed; open slack, clocks. The gate change and the timing edits: 34 cells added or resized, 7 removed, 67 nets rerouted, 0 router violations; frozen check passes with its listed exceptions (20 clock tree and 8 placement changes) | drain-idle-4, d178c6b |
| hand-off SDC, one per mode and corner | each corner's own reference, as sign-off's | the top's six, written from this run's final database, name sign-off's reference registers at every mode and corner and read back to sign-off's setup and hold within 0.01 ps | drain-idle-4, e4ad0f2 |
| window throughput | 128 cycles | 128 | drain-idle-4 sign-off (bench), d178c6b |
| first row after window start | 12 cycles | 8 | drain-idle-4 sign-off (bench), d178c6b |
| credit to next row | 4 cycles | 3 | drain-idle-4 sign-off (bench), d178c6b |
| partition sign-off, whole | SIGNOFF PASS | PASS (29 checks, the rest not applicable); setup +193.6 ps, hold +0.6 ps | top-route-10's partition, on 7cf47bd (files of 31db30b) |
| partition flat timing (own script), func and shift at SS and FF | >= 0 | PASS; setup +193.6 ps at SS, hold +0.6 ps at FF | drain-idle-4 post-checks, e4ad0f2 |
| partition cells, synthesized | 14,000 setting, 21,000 ceiling | 9,958 | top-route-7, 17b7f5b |
| partition outline | 15,650 um2 | 15,614 um2 | top-route-7, 17b7f5b |
| partition power, workload at TT | none (estimate) | 9.18 mW | top-route-7, 17b7f5b |
| top outline | 227,800 um2 | 224,031 um2 (284.256 x 788.130 um) | drain-idle-4, d178c6b |
| top cells, synthesized | 70,000 setting, 105,000 ceiling | 60,661 (59,391 logic cells by sign-off's count), the same with the partition's view present; the ECO's synthesis of its patched copy 60,664 (59,394) | top-route-10's sign-off, de0b91b; drain-idle-4, d178c6b |
| top rails: longest M2 rail stretch without a via stack (own check after the grid) | 10.8 um | 5.40 um on both rails (top-route-7's grid: 93.2 um on 4 rails, fails as it must) | top-route-10, 31db30b |
| core clock at SS, top placed (estimate) | WNS >= -0.050 ns | +19.9 ps, TNS 0 | top-route-10, 31db30b |
| top shift groups, flops | within 5% | 2,617 to 2,828 (within 4.5% of the mean 2,740; the one-hot select adds 296 flops) | top-route-10, 31db30b |
| top after the tree: setup WNS at SS, hold WNS at SS and FF in func (estimate) | >= 0 | +8.8 ps, -95.4 ps, -108.2 ps | top-route-10, 31db30b |
| top clock tree balance at SS (tree report); mean clk arrival at SS (sign-off) | none set | branch means 991.2 to 1,060.1 ps against a target of 1,031.4 ps; 909 ps | top-route-10, 31db30b; drain-idle-4 |
| top routed: router DRC, overflow; setup WNS at SS, hold WNS at FF (route stage's extraction) | 0; >= 0 | 0, 0; -87.5 ps (TNS -6.2 ns), -99.1 ps | top-route-10, 31db30b |
| top after each repair round's trim (its own extraction): setup WNS at SS, hold WNS at FF in func | >= 0 | +4.4 ps and -69.7 ps, -101.0 and -62.3, -5.7 and -57.9, -19.0 (TNS -0.063 ns) and -36.5; every round routed to 0 violations | top-route-10, 31db30b |
| top sign-off, whole, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 28 passed; open slack, clocks (signoff/pending). The frozen configuration on its own database: SIGNOFF OPEN, 25 passed; open slack, clocks, electrical | drain-idle-4, d178c6b; top-route-10, de0b91b |
| top setup and hold slack (sign-off) | >= 0; stated before the ECO: setup -13.6 ps, hold -4.6 and -20.6 ps in func, -3.5 and -24.4 ps in shift | setup -15.2 ps SS (16 endpoints, TNS -0.129 ns) in func; hold -1.8 ps TT (2), -18.7 ps FF (15) in func, -1.5 ps TT (4), -23.5 ps FF (13) in shift, SS passes in both; every miss on the credit and acknowledge inputs (drain-idle-3: -19.0, -10.3, -36.5, -13.8, -31.8 ps) | drain-idle-4, d178c6b |
| top clock pin slew at TT; port register skew (sign-off) | 60 ps; 50 ps | 66.0 ps on 2 of 10,962 pins (port 6's landing entries); 51.4 ps at SS on 4 of 1,604 port registers (ingress beat registers early), 64.4 ps at TT and 75.1 ps at FF on 1 (port 5's dec_valid late) (drain-idle-3: 135.3 ps on 5 pins; 51.5, 53.6, 63.0 ps) | drain-idle-4, d178c6b |
| top slew (sign-off) | 0.32 ns | PASS at every corner in both modes; capacitance passes (drain-idle-3: 12 pins over at SS, worst 0.478 ns) | drain-idle-4, d178c6b |
| top static drop (sign-off ir, bumps as pad footprints on M9) | 1.9% | PASS: VDD 1.192%, VSS 1.299% at 105.2 mW | drain-idle-4, d178c6b |
| top routing, lvs, parasitics (sign-off) | 0 open nets, 0 violations | PASS: 0 of 88,534 nets open, 0 violations, 0 shorts; lvs and parasitics PASS | drain-idle-4, d178c6b |
| top drc (the flow's deck, 459 of 2,291 windows) | no marker outside the stock rules | PASS (337,305 markers in 17 rules that stock blocks break) | drain-idle-4, d178c6b |
| top scan shift and capture simulation on the routed netlist | every chain | 48 of 48 chains; the capture step passes (39,986 flops matched, 2,048 bank data bits unknown) | drain-idle-4 post-checks, e4ad0f2 |
| top flat timing (own script), func and shift | >= 0; stated before the ECO: hold -50.4 ps at FF in func | FAIL. func: setup +3.1 ps, hold -7.5 ps SS (2 endpoints), -39.2 ps FF (16); shift: hold -10.6 ps SS (3), -37.6 ps FF (16) (its setup figure is the script's, see the weaknesses) | drain-idle-4 post-checks, e4ad0f2 |
| mutants caught | 85% and 70% | 29 of 30, 19 of 20 (survivors 30 and 90, see the weaknesses) | drain-idle-4, d178c6b |
| coverage, lines and branches | 90% | 99.6%, 98.2% | drain-idle-4, d178c6b |
| static drop, sum of levels at 1.25 times, func and shift (own maps) | 3% | PASS: VDD 1.19%, VSS 1.43% func; 1.06%, 1.26% shift with the stagger | drain-idle-4 (make ir-maps on e4ad0f2) |
| static drop, top's own grid, func at 1.25 times (own maps) | 2.375% (top's share) | PASS: VDD 2.00%, VSS 2.29% (top-eco-4: 2.15%, 2.41%) | drain-idle-4 (make ir-maps on e4ad0f2) |
| static drop, top's own grid, shift at 1.25 times, with and without the stagger (own maps) | 2.375% | PASS: VSS 1.15% with, 1.90% without (VDD 0.94%, 1.69%) | drain-idle-4 (make ir-maps on e4ad0f2) |

The figures of the frozen design's earlier build, top-eco-4 (built on
older flows' databases with make's -o, and signed off OPEN with 26
checks), and of its rounds are kept in `runs/` (top-route-9, top-eco-3,
top-eco-4) and below.

<details><summary>Figures of top-route-9 to top-eco-4 (RTL 0f7fb33, earlier build)</summary>

| target | limit | measured | run, commit |
|---|---|---|---|
| top outline | 227,800 um2 | 224,031 um2 (284.256 x 788.130 um) | top-route-9, 918da01 |
| top cells, synthesized | 70,000 setting, 105,000 ceiling | 60,903 (59,633 by sign-off's count) | top-route-9, 918da01 |
| top rails: longest M2 rail stretch without a via stack (own check after the grid) | 10.8 um | 5.40 um on both rails (top-route-7's grid: 93.2 um on 4 rails, fails as it must) | top-route-9, 918da01 |
| core clock at SS, top placed (estimate) | WNS >= -0.050 ns | +16.0 ps, TNS 0 | top-route-9, 918da01 |
| top shift groups, flops | within 5% | 2,617 to 2,828 (within 4.5% of the mean 2,740; the one-hot select adds 296 flops) | top-route-9, 918da01 |
| top after the tree: setup WNS at SS, hold WNS at FF in func and shift (estimate) | >= 0 | +1.2 ps, -42.8 ps, -93.1 ps (the credit and acknowledge inputs) | top-route-9, 7fd9c55 |
| top clock skew among top registers after the tree, SS and FF | none set; tree report | 111.9 ps, 108.7 ps (branch means 952.4 to 1,015.2 ps at SS) | top-route-9, 7fd9c55 |
| top clock latency at SS (sign-off's mean clk arrival) | none set | 896 ps (top-eco-2: 1,089 ps), the builder's balancer no longer padded to the distributor's beat gate | top-route-9, 918da01 |
| top routed: router DRC, overflow; setup WNS at SS, hold WNS at FF (route stage's extraction) | 0; >= 0 | 0, 0; -121.7 ps (TNS -9.0 ns, configuration state into the release scoreboard), -79.9 ps | top-route-9, 7fd9c55 |
| top after the ECO (stage's extraction): setup WNS at SS, hold WNS at FF in func | >= 0 | -89.9 ps (TNS -8.1 ns), -69.2 ps; the func session read +2.1 ps on global routes | top-route-9, 2fffa85 |
| top after the trim stage (its own extraction): setup WNS at SS, hold WNS at FF in func | >= 0 | -19.2 ps (TNS -0.31 ns), -69.2 ps; 1,809 threshold swaps, SLVT 0.3% to 2.4% | top-route-9, 918da01 |
| top after the second ECO round (its own extraction): setup WNS at SS, hold WNS at SS and FF in func | >= 0 | -46.5 ps (TNS -0.47 ns), -20.9 ps, -23.0 ps; 149 clock buffer copies, 154 port clock buffers, 185 input hold and 1,787 hold buffers; router 0 violations | top-eco-3, 2e039e9 |
| top after the second trim (its own extraction): setup WNS at SS, hold WNS at FF in func | >= 0 | -4.3 ps (TNS -0.006 ns), -23.0 ps; 354 threshold swaps, SLVT 2.5% | top-eco-3, 2e039e9 |
| top after the third round (its own extraction, each corner's own port reference): setup WNS at SS, hold WNS at SS and FF in func; after its trim | >= 0 | -50.0 ps, -34.8 ps, -42.1 ps; trim: -3.7 ps, hold unchanged; 4 relays, router 0 violations | top-eco-4, 7301049 |
| top after the fourth round (its own extraction): setup WNS at SS, hold WNS at SS and FF in func, FF in shift; after its trim | >= 0 | -13.6 ps (TNS -0.025 ns), +14.6 ps, -20.6 ps, -31.1 ps; trim: unchanged (10 swaps); router 0 violations, peak 35.2 GB | top-eco-4, d208f04 |
| top sign-off, whole, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 26 passed; open slack, clocks, electrical (signoff/pending) | top-eco-4, d208f04 |
| top setup and hold slack (sign-off) | >= 0 | setup -13.6 ps SS (2 endpoints, 0.021 ns) in func; hold -4.6 ps TT (6), -20.6 ps FF (9) in func, -3.5 ps TT (8), -24.4 ps FF (12) in shift, SS passes in both; every miss on the credit and acknowledge inputs (top-eco-3: setup -36.0 ps on 150, hold -28.1 ps FF, -37.7 ps FF in shift) | top-eco-4, d208f04 |
| top clock pin slew at TT; port register skew (sign-off) | 60 ps; 50 ps | 93.6 ps on 4 of 10,962 pins (top-eco-3: 142.8 ps on 9); 56.8 ps at SS on 6 of 1,604 port registers, 54.6 ps at TT and 53.1 ps at FF on 2 (port 6's credit return; top-eco-3: 60.5 ps at SS on 2, TT and FF within) | top-eco-4, d208f04 |
| top slew (sign-off) | 0.32 ns | 3 pins over at SS (worst 0.341 ns, placement buffers), TT and FF pass (top-eco-3: 37 pins) | top-eco-4, d208f04 |
| top static drop (sign-off ir, bumps as pad footprints on M9) | 1.9% | PASS: VDD 1.091%, VSS 1.467% at 106.5 mW | top-eco-4, d208f04 |
| top routing, lvs, parasitics (sign-off) | 0 open nets, 0 violations | PASS: 0 of 91,177 nets open, 0 violations, 0 shorts; lvs and parasitics PASS | top-eco-4, d208f04 |
| top drc (the flow's deck, 459 of 2,291 windows) | no marker outside the stock rules | PASS (329,228 markers in 17 rules that stock blocks break) | top-eco-4, d208f04 |
| top scan shift simulation on the routed netlist | every chain | 48 of 48 chains; the capture step passes (39,986 flops matched, 2,048 bank data bits unknown) | top-eco-4, d208f04 |
| top flat timing (own script), func and shift | >= 0 | FAIL. func: setup -34.8 ps SS (2 endpoints, into u_band3's history write data), hold -36.0 ps SS (16), -50.4 ps FF (16, the credit and acknowledge inputs, whose budget reference in the flat netlist, the mean over the partitions' registers too, launches 37 ps earlier at FF than sign-off's); shift: hold -37.1 ps SS (70), -58.8 ps FF (16) (its setup figure is the script's, see the weaknesses); top-eco-3: setup -39.3 ps, hold -57.9 ps FF in func | top-eco-4, d208f04 |
| mutants caught | 85% and 70% | 29 of 30, 19 of 20 (survivors 30 and 90, see the weaknesses); the drain idle ECO's copy the same | top sign-off on 2e039e9; drain-idle-1, fc69ac1 |
| coverage, lines and branches | 90% | 99.6%, 98.3% | top bench run, cea507f |
| static drop, sum of levels at 1.25 times, func and shift (own maps) | 3% | VDD 1.19%, VSS 1.44% func; 1.06%, 1.26% shift with the stagger (top-eco-3 the same) | top-eco-4 (make ir-maps on d208f04) |
| static drop, top's own grid, func at 1.25 times (own maps) | 2.375% (top's share) | FAIL on VSS: VDD 2.15%, VSS 2.41% (top-eco-3: 2.15%, 2.40%; top-route-9: 1.97%, 2.37%; top-route-8: 3.20%, 3.83%) | top-eco-4 (make ir-maps on d208f04) |
| static drop, top's own grid, shift at 1.25 times, with and without the stagger (own maps) | 2.375% | VSS 1.10% with, 1.81% without (VDD 0.96%, 1.77%) | top-eco-4 (make ir-maps on d208f04) |

</details>

The figures of the RTL before the change (89af108: top-eco-1's sign-off,
SIGNOFF OPEN with 26 checks passing, drc, lvs, routing and ir among them)
are kept in `runs/` and in the table below, which no longer describes the
present design.

<details><summary>Figures of RTL 89af108</summary>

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

</details>

Closed: the drain idle ECO (design review D13), with its RTL and
testbench patches, its layout on the rebuilt frozen top with the timing
edits that mend the credit inputs' clocks, its whole sign-off run, in
which bench, faults, equivalence, the frozen check and every layout,
electrical and deck check pass, and the hand-off views written from it;
the top synthesis no longer depending on the order of the build; the
slew limit and, against the figures stated before the ECO, every hold
figure and the register clock pin slew of the top; the hand-off
constraints one mode and one corner a file, each naming sign-off's
reference register; the frozen design rebuilt from an empty build folder
with the committed files (top-route-10: the partition signed off again
with its old figures, the top routed to 0 violations in every round);
specification, interface and review table (with the sign-off findings and
their review); Murphi models of the release protocol and the crossbar
pipeline on the new loop; reference model, golden vectors; the RTL of both
levels, frozen again at 30ad29d; the testbench's twelve runs, with the
age-order mutants caught and link credits judged at the ports (review
finding R2: a landing buffer that keeps its owed credits fails
+test=extremes and +test=starve); coverage; constraints of both modes for
the new shift groups; the partition through GDS and sign-off (SIGNOFF
PASS); shift groups within 4.5%; the partition abstract blocking its whole
outline; detailed routing's memory (34.0 GB at 8 threads, with no swap
file); the chain order file traced from the final netlists with the scan
shift and capture simulations reading it; `make handoff` for both levels;
the integration notes; CI. On earlier builds of the same RTL (top-route-8
to top-eco-4): every net routed after the ECO, the rails above the
partitions with their own check, the shift constraints (constrained,
exceptions and sdc pass), the placed density map of the partition, the
trim stage's timing equal to sign-off's, the tree builder's latency
target, the one-hot row select, and the flow's port budgets at each
corner's own reference.

Open: the top's sign-off (drain-idle-4: slack and clocks;
signoff/pending). Every setup and hold miss is on the credit and
acknowledge inputs: setup -15.2 ps at SS on 16 endpoints, hold -1.8 ps at
TT and -18.7 ps at FF in func, -1.5 ps at TT and -23.5 ps at FF in shift.
Sign-off's 5% derates on about 900 ps of clock latency, at the budget's
reference register and at the capture flop with no common-path credit
between them, leave each of these inputs a window of a few ps for setup
at SS and hold at FF and TT in both modes together; the ECO's buffers put
every input within the figures stated before it but port 7's credit,
whose setup misses that figure (-13.6 ps) by 1.6 ps, since each buffer
step left costs its shift hold at TT more than the 1.9 ps it has. A wider
window needs less clock latency at the top, or a hold delay that costs
less at SS than the kit's cells do. Port 5's dec_valid register lies 64.4
ps after the port registers' mean at TT and 75.1 ps at FF (50 ps allowed;
63.0 ps at FF in drain-idle-3, 53.1 ps stated before the ECO): it shares
the relay leaf that made port 4's credit register late in the frozen top,
was left there when the ECO gave both credit registers a clock chain, and
that branch now arrives 14 ps later, since the chains load the tree net
ahead of it; moving it onto the chain is the next edit, not laid out. The
ingress beat registers lie 51.4 ps before the mean at SS, and two landing
entry registers of port 6 have 66.0 ps of clock pin slew at TT (60 ps
allowed). The project's flat timing fails with hold -7.5 ps at SS and
-39.2 ps at FF in func. The drop maps of both workloads pass at both levels (drain-idle-4). `make signoff` end to end from a clean
checkout and release 1.0 were not run; one pass takes about fourteen
hours by the stage times of top-route-10 and drain-idle-4 (the partition
and the top's stages about eleven hours, the ECO an hour, and an hour of
sign-off for each configuration).

Known weaknesses: the flow's shift sessions at the top (tree, repair
rounds, trims) read the kit's clock gate arcs with their condition, so
they time no register behind a clock gate in shift; sign-off's shift
misses are all on the credit and acknowledge inputs, so no miss was
traced to it. The frozen flow's rounds still place relays at the centroid of their
loads and leave the credit capture registers on wire-heavy clock endings
(the frozen top's own sign-off: setup -19.0 ps, hold -36.5 ps at FF); the
mend acts in the ECO, which keeps the frozen design's scripts so that make
rebuilds its start, and a new build of the frozen design would need it
again. The ECO's clock chains were chosen on placement estimates whose
error on chains was 9 to 15 ps, and set by two routed trials. The ECO script's retry on DRT-1231, a pin without
access point that stopped an earlier ECO round (top-route-4), has not
been exercised, since no stop occurred. Sign-off's frozen check does not
count fill and decap, so the fill that the ECO takes out and its final
stage puts back is not compared. A session on the extraction times every
net it changes without wire: clock edits in the func session (top-eco-4's
third round) and the input and hold buffers of every round are judged
that way, and the fourth round makes no clock edit for that reason. The
first ECO round's func session times every net on global routes, which
read setup 90 ps better than the extraction on top-route-9 (60 ps on
top-route-8), so its repair falls short of what the routed top needs; the
second round times on the extraction but its own new nets without wire,
which cost 36 ps of setup on the inputs (top-eco-3); the trim stages make
up setup on the extraction but nothing else. The second round of
top-route-10 made setup worse (-101.0 ps after its trim) through a slew
repair buffer at the far end of a 110 um net; why the repair put it there
was not read. The drop maps of top-eco-3 and top-eco-4 reused the
activity harness built for top-route-9 (make's timestamps; the testbench
and RTL are unchanged since). A stage must not be edited while make runs
it; the placer's result differs between machines on the same files (+8.2
ps in top-route-7, -27.7 ps in top-route-6); mutants 30 (a landing
buffer's occupied bits kept through reset) and 90 (a partition cutter's
tile counter stepping while the cutter is idle) survive, and no test for
either was found. A scratch lockstep run of the real and the mutated RTL
(not committed), every output compared twice a nanosecond over the twelve
bench runs and a scratch case that resets with every landing buffer held
full (resets of 16, 3 and 2 cycles), showed no output difference for
either: mutant 30's occupied bits clear one cycle later than the real
ones, within the reset, and mutant 90 changes the partition's row tag
only while its row valid is low, which nothing reads (Specification,
section 2.4). Only a reset of one cycle, outside the specified 16, shows
mutant 30 at the ports. Sign-off's equivalence proof did not decide
either within its time limit, and a check inside the design is not open
to the bench, so both stay listed as survivors; +test=barrier does not
see a landing buffer that keeps its owed credits (the losses fall after
its only held moments); +test=workload makes no link credit check, since
its masks give no band a port of its own; the functional-peak activity
comes from a run that writes a round every 32 cycles, not one a
microsecond; the ECO's shift session frees scan_en for hold repair, so
its shift setup figure is not sign-off's, which holds scan_en at 1; the
project's flat timing does the same in shift, and its shift setup figure
(-3,793.9 ps at SS in drain-idle-4, scan_en at its 5 ns budget into the
partitions' clock gate enables on another phase) is the script's, not the
design's; the flat script does not list its worst hold endpoints; the
tree stage's shift step runs on one thread, since on fourteen the timer
crashed there once. The tree stage's hold repair added 7,450 buffers in
top-route-8 against 524 in top-route-7 on nearly the same files (only the
rows above the partitions differ), with setup 40.6 ps worse after the
tree; the cause was not found.

## Build and test

The project needs the `signoff` command, Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, and Debian's `python3-pytest`, `bc`, `patch` and `rumur`. Only
SIGNOFF PASS from `signoff` counts as signed off; the project's own checks
cover what it does not measure. `build/` holds
every result and is never committed.

| command | what it does |
|---|---|
| `make test` | the CI run: model tests, golden vectors, sign-off's lock, design, bench, coverage and mutants, the drain idle ECO's bench and fault, the four-state check, the partition through placement with its checks, the target checks, the partition's views and sign-off's early run at both levels |
| `make model` | Murphi models of the release protocol and the crossbar pipeline (rumur; about 4 minutes, outside CI) |
| `make sim` | the testbench's twelve runs under Verilator, without sign-off |
| `make band-place` | partition: synthesis, floorplan, grid, scan swap, placement |
| `make band-final` | partition: scan stitching, clock tree, routing, fill and GDS (about 40 minutes) |
| `make band-views top-place` | partition views, then the top through placement |
| `make checks` | floorplan, layer, Vt and scan targets on the placed partition |
| `make top-eco` | top: the ECO stage on the routed database (port buffers, port register clocks, clock slew, setup in func, input hold buffers, hold in func and shift, then global and detailed routing of every net) |
| `make top-trim` | top: the trim stage on the ECO's database (the tree builder's clones and clone nets renamed, the ECO's routing extracted, threshold swaps on failing setup paths, no routing) |
| `make top-eco2 top-trim2` | top: the second repair round on the trim stage's database (late port registers' chain buffers taken out, clock buffers over the slew limit split within 60 um, port register clocks planned within 40 ps of their mean, then as `top-eco` with the func session on the trim extraction), and the trim stage again on its routing |
| `make top-eco3 top-trim3` | top: the third repair round on the second trim's database (as the second, with each corner's own port budget reference, relays for clock pin groups beyond the split's reach, hold buffers removed from setup paths with hold room, SLVT hold buffers on the narrow input windows), and the trim stage again |
| `make top-eco4 top-trim4` | top: the fourth repair round, data paths only (no clock edits but resizing; hold buffer removal and input windows ahead of the setup repair; the shift session's input hold for the credit and acknowledge inputs from the func session's setup slack), and the trim stage again |
| `make top-final` | top: scan stitching by shift group, clock tree, routing, the ECO stage, the trim stage, the three later rounds with their trims, fill, GDS with the partitions, views (add `TOP_BAND_ODB=build/wsl_band/6_final.odb TOP_BAND_SPEF=build/wsl_band/8_route.spef` to build on the routed partition) |
| `make chain-order` | the chain order file for the test engineers, traced from both final netlists |
| `make scan-shift-band scan-shift-top scan-capture-top` | scan shift simulation of every chain, and one capture under func, on the routed netlists (Icarus), reading the chain order file |
| `make ir-maps` | static drop maps of the functional peak and of full shift, with and without the stagger, at both levels (about an hour, outside CI) |
| `make flat-timing-band flat-timing` | flat timing in sta, func and shift at SS and FF; at the top on one SPEF in which `flow/scripts/flat_spef.py` joins the top's and each partition copy's halves of every net at the partition pin |
| `make handoff` | hand-off views: GDS, LEF, Liberty, netlist, SPEF and plain SDC of each level, one SDC for each mode and corner, timed on copies of the kit's sequential libraries with the clock gates' enabled fall arc unconditioned (`build/handoff/libs`); the top from `build/wsl_top` unless `HANDOFF_TOP_DIR` names another folder, as `make eco-post-checks` does with the ECO's |
| `make eco-bench` | the drain idle ECO's patched copy (`make eco-src`) and sign-off's lock, design, bench and faults on it |
| `make eco-final` | the drain idle ECO on the frozen final database: gate change, the timing edits of `eco/drain_idle/timing.txt` (clock chains, input hold buffers, slew buffers), legalization of the new cells, the changed nets' wires destroyed and a detailed routing of the die from the other wires (about 45 minutes), then fill and GDS (`eco-signoff` and `eco-post-checks` follow) |
| `make band-density` | the partition's placed density map (2 um bins, the channel between the bank columns on its own), drawn as `doc/images/wsl_band_density.png` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, the own checks, then the drain idle ECO with its sign-off, own checks and hand-off views |

`.ci/run` installs the Debian packages and calls `make test`.
