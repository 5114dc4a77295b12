# Lohja-TIA

Lohja-TIA is a two-channel time-interval and wander analyzer in IHP SG13G2.
An external TDC sends 48-bit edge events over a 16-bit port with a forwarded clock.
Each channel calibrates the fine code, recovers its own ideal clock with a second-order loop, and measures TIE, period and cycle-to-cycle jitter, MTIE and TDEV over six observation intervals.
Configuration and result packets travel over a byte-wide host link.
The core runs at 118 MHz, and the chip has nine SRAMs, a 74-pad ring, full scan, an IEEE 1149.1 TAP and memory BIST.

![Routed chip, route 17](runs/images/tia_chip_routed.png)

The design is built in two levels: the channel (`tia_channel`) is hardened once and placed twice (`u_ch0`, `u_ch1`) inside `tia_chip`.
The specification is the Lohja-TIA plan, with ports, packets and registers in the Lohja-TIA interface document and the review findings in the design review, all under `doc/`.

## Status

The design is not signed off.
The RTL is frozen (Lohja-TIA plan, Floorplan), and the core outline follows from 52% utilization with the scan flops counted; each RTL change since names the sign-off finding it answers.
Both levels are routed to GDS with no router marker. The figures below come from the runs of commit 71e5c90 and the commit that records them.

* `tia_channel` (route 4, Metal5 straps between the rails, a slew ECO on the routed database): SIGNOFF PASS, 28 checks, with `--record`. Its figures are in `runs/signoff.csv` and `runs/tia_channel_route4.rst`.
* `tia_chip` (route 17, core 2,388.96 um, die 3,175.20 um): SIGNOFF FAIL, 27 passed, with `--record`, run alone after the channel's PASS. Two slack items miss after the ECO: setup -0.027 ns in func and bist on a scan hop into the transmitter's output register, and hold -0.049 ns at the slow corner in capture mode on `hl_out_ready` into four transmitter registers. The planned ECO change is in `runs/tia_chip_route17.rst`; it has not been run. The routing tool row stays open (see Tools). DRC (no marker outside the black boxes), LVS, IR (0.65% VDD, 0.71% VSS), crossings, electrical, coverage and mutants pass. The project's own checks pass apart from flat timing, which finds the same two misses.

| Target | Measured | Run, commit |
|---|---|---|
| Core clock 118 MHz at the slow corner with OCV | channel: sign-off setup +0.007 ns in func, capture and bist (`rst_n` into the record bank's clock gate). Chip: sign-off setup -0.027 ns in func and bist (one scan hop), +0.003 ns in capture; flat timing of both levels the same | channel route 4, chip route 17 |
| Hold at every corner | channel: +0.022 ns (fast). Chip: -0.049 ns at the slow corner in capture on `hl_out_ready` (4 endpoints); +0.042 ns at the fast corner; flat timing of both levels the same | channel route 4, chip route 17 |
| One edge every 3N+4 cycles per channel | `FIGURE edge_cycles 22` at N = 6 (limit 22) | bench run `test=workload` |
| N from 6 to 10, nearest 31,500 instances | N = 6, the nearest (first RTL: 82,213 cells at N = 6, 87,767 at N = 10). The planned size is corrected from the first estimate of about 31,500 (12,500 a channel, 6,500 top) to the measured 2 x 35,743 + 16,119 = 87,605 synthesized cells, broken down by unit in the plan (Sizes) | plan, Sizes; `make channel-synth`, `make chip-synth`, `make sizes`, chip routes 15 to 17 |
| Size limits (1.5 x 25,000 channel, 1.5 x 13,000 top) | met at both levels, the limits being ceilings: channel 35,743 synthesized cells (the size check counts 35,737 of at most 37,500), top 16,119 (at most 19,500) | `make channel-synth`, `make chip-synth`, chip routes 15 to 17; size check of channel route 4 and chip route 17 |
| Eight chains within 2%, lockups at clock changes | 2,200 to 2,201 flops (0.05%), traced in the final netlists; 58 of 58 shift checks pass on them | `make check-chains`, `make gl-scan`, chip route 17 |
| Starting utilization 52% in a square core | core 2,388.96 um square at 52.0% of synthesized top cells with the scan flops at their scan twins' area, placed channel cells and SRAMs; the placed check reads 52.3%; die 3,175.20 um (10.08 mm2, goal 10.00 to 10.16 mm2) | plan, Floorplan; `make check-chip`, chip route 17 |
| 250 um keep-out at the south-west core corner | placed as a blockage on every layer | chip floorplan |
| Pad sides, 74 pads, one VDD and VSS pad per side | placed | `flow/tia_chip/pads.tcl` |
| Signals on Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | signal layers set; 0.8 um Metal5 straps between the rails at both levels, TopMetal1 and TopMetal2 straps and ring (plan, Power grid; chip power grid record) | channel route 4, chip route 17 |
| Static IR drop at most 2% per rail at 1.25 times the larger of two-channel and scan-shift power (1.0% top, 0.6% channel at functional power) | channel 0.090% (1.08 mV); chip sign-off 0.65% on VDD and 0.71% on VSS at functional power with the channels' power counted; both levels added at 1.25 times the larger of functional, shift and BIST power: at most 0.856% on VDD and 1.055% on VSS against 2%, the top alone 1.037% on VSS against its share of 1.26% | channel route 4, chip route 17, `make ir-combined` |
| BIST of all nine SRAMs, one SRAM per channel at a time | 20,693 core cycles, all pass; an injected fault clears exactly its bit; also on the final netlists of both levels (5 of 5) | bench runs `test=bist`, `test=bistfail`, `make gl-bist-tap`, chip route 17 |
| Bench, coverage and mutants | bench passes at both levels; coverage 99.3% lines and 98.0% branches (channel, with its own testbench as an extra bench), 99.3% and 97.8% (chip); mutants caught: channel 28 of 30 and 19 of 20, chip 28 of 30 and 17 of 20 (one more proved equivalent) | `signoff run`, channel route 4, chip route 17 |

Open items are listed in `signoff/pending` and in the verification notes (Known weaknesses).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the design off.
It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

One sign-off item cannot serve this design and stays open with a `tool:` row in `signoff/pending`: the chip's routing check counts the 48 signal pads' bond terminals on TopMetal2 as signal routing above Metal5 (tried again with signoff 1.6d on chip routes 3 to 17, last in the run of route 17, with the same result). `make check-chip`, whose routing-layer check leaves the bond terminals out, stands in for it.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, checks the generated cases, runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the channel bench at INTERVALS 6 and 10 (`make bench-intervals`), the four-state reset check (`make xcheck-reset`), the channel flow through placement with its placement check and early sign-off, and the chip synthesis with its early sign-off.
It prints one line per check and ends with `N passed, N failed`.

The full build and sign-off, which takes about four hours on 8 threads:

    make signoff

It builds the channel to GDS and its views, runs `signoff run` on it, builds the chip to GDS on those views, runs sign-off's slack check on the routed chip for its parasitics, runs the ECO on the routed database with them, writes the final chip database and runs `signoff run` on it, then runs the project's own checks (`OWN_CHECKS`) and writes the hand-off views.
Every stage runs again only when the content of one of its inputs changed.

Other targets:

| Target | What it does |
|---|---|
| `make channel-eco-parasitics`, `make channel-eco` | sign-off's slack run on the routed channel for its parasitics; drivers of pins over their slew limit moved up one size on the routed database, the touched nets routed again |
| `make chip-placed-ir`, `make sizes` | IR drop of the placed chip's grid before routing; cells and flip-flops of each level by unit |
| `make channel-finish`, `make channel-abstract` | channel flow to GDS; extraction and the timing and physical views, one corner per session |
| `make chip-finish`, `make chip-final-image` | chip flow to the filled and sealed GDS; picture |
| `make chip-eco-parasitics`, `make chip-eco`, `make chip-finish CHIP_FINISH_FROM=route_eco` | sign-off's slack check on the routed database for its parasitics; the ECO on the routed database (larger gates on the setup misses in func and capture mode, delay cells on the capture-mode hold misses, the touched nets routed again); the final database from it |
| `make channel-place`, `make chip-place`, `make channel-timing`, `make chip-timing` | flows through detailed placement, timing in every mode |
| `make check-channel`, `make check-chip` | placed design against the floorplan and scan targets |
| `make flat-timing` | the chip timed flat, both final netlists and SPEFs, every mode and corner |
| `make check-chains`, `make check-bist-clock` | chains traced in the final netlists; SRAM BIST clocks and delay pins in the final databases |
| `make gl` | scan shift through every chain, BIST and TAP runs and the four-state reset check on the final netlists |
| `make shift-power`, `make ir-combined` | scan-shift and BIST power on the final netlists; IR drop combined over both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and chain files of each level, with checksums, under `build/handoff` |
| `make bench-intervals` | channel bench at INTERVALS 6 and 10 against the model |
| `make xcheck-reset` | four-state Icarus check that no control output is unknown after reset |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the reference model |

`build/` holds every result; it is not committed and is rebuilt from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers, `channel/` the partition, `chip/` pads and shared logic |
| `model/` | bit-accurate reference model and the case generator |
| `tb/` | top-level bench, SRAM models with fault injection, channel bench, reset check |
| `tests/cases/` | generated cases (steps and expected records) |
| `constraints/` | SDC of each level, mode chosen by `SIGNOFF_MODE` |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for sign-off |
| `scripts/` | own checks and CI |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, review, verification |
