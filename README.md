# Lohja-TIA

Lohja-TIA is a two-channel time-interval and wander analyzer in IHP SG13G2.
An external TDC sends 48-bit edge events over a 16-bit port with a forwarded clock.
Each channel calibrates the fine code, recovers its own ideal clock with a second-order loop, and measures TIE, period and cycle-to-cycle jitter, MTIE and TDEV over six observation intervals.
Configuration and result packets travel over a byte-wide host link.
The core runs at 118 MHz, and the chip has nine SRAMs, a 74-pad ring, full scan, an IEEE 1149.1 TAP and memory BIST.

![Routed chip, route 15](runs/images/tia_chip_routed.png)

The design is built in two levels: the channel (`tia_channel`) is hardened once and placed twice (`u_ch0`, `u_ch1`) inside `tia_chip`.
The specification is the Lohja-TIA plan, with ports, packets and registers in the Lohja-TIA interface document and the review findings in the design review, all under `doc/`.

## Status

The design is not signed off.
The RTL is frozen (Lohja-TIA plan, Floorplan), and the core outline follows from 52% utilization; each RTL change since names the sign-off finding it answers.
Both levels are routed to GDS with no router marker.

* `tia_channel` (route 3, with port buffers): SIGNOFF PASS, 28 checks, with `--record`; signed again from the checkout of chip route 12, again SIGNOFF PASS, and signed again from the checkout of chip route 15, whose chip RTL change it records among its inputs: again SIGNOFF PASS, 29 checks, with the same figures. Its figures are in `runs/signoff.csv` and `runs/tia_channel_route3.rst`.
* `tia_chip` (route 15, the channels' reset from a register beside their pins, with the ECO on its routed database): SIGNOFF OPEN, 29 passed, with `--record`, run alone after the channel's PASS. Only the tool row `routing:top_layer` is open (the signal pads' bond terminals above Metal5, see Tools). Slack is met in every mode and corner (setup +0.129 ns, hold +0.062 ns), and DRC (no marker), LVS, antenna, equivalence, crossings, gate-level simulation, coverage, IR and electrical pass. An earlier repeat, started beside the channel's run, errored in DRC and LVS; the run alone replaced it. The project's own checks pass on route 15, flat timing of both levels included, apart from the placed utilization (pending row). The figures are in `runs/tia_chip_route15.rst`.

| Target | Measured | Run, commit |
|---|---|---|
| Core clock 118 MHz at the slow corner with OCV | channel: sign-off setup +0.124 ns in func, capture and bist. Chip: sign-off setup +0.129 ns in func and bist, +0.139 ns in capture; recovery and removal met; flat timing of both levels +0.129 ns; route 14: sign-off +0.045 ns, flat -0.193 ns on the channels' reset | channel route 3, chip route 15 |
| Hold at every corner | channel: +0.021 ns (fast). Chip: sign-off met in every mode and corner, +0.062 ns at the fast corner in shift and capture (`u_event_fifo1`'s storage into its output register, after the ECO's delay cells), +0.072 ns in func; flat timing of both levels +0.027 ns (inside the channels) | channel route 3, chip route 15 |
| One edge every 3N+4 cycles per channel | `FIGURE edge_cycles 22` at N = 6 (limit 22) | bench run `test=workload` |
| N from 6 to 10, nearest 31,500 instances | N = 6, the nearest (first RTL: 82,213 cells at N = 6, 87,767 at N = 10). The planned size is corrected from the first estimate of about 31,500 (12,500 a channel, 6,500 top) to the measured 2 x 35,743 + 16,119 = 87,605 synthesized cells, broken down by unit in the plan (Sizes) | plan, Sizes; `make channel-synth`, `make chip-synth`, chip route 15 |
| Size limits (1.5 x 25,000 channel, 1.5 x 13,000 top) | met at both levels, the limits being ceilings: channel 35,743 synthesized cells (the size check counts 35,737 of at most 37,500), top 16,119 (at most 19,500) | `make channel-synth`, `make chip-synth`, chip route 15; size check of channel route 3 and chip route 15 |
| Eight chains within 2%, lockups at clock changes | 2,200 to 2,201 flops (0.05%), five or six lockup latches a chain (the link clocks count as clocks of their own), traced in the final netlists; 58 of 58 shift checks pass on them | `make check-chains`, `make gl-scan`, chip route 15 |
| Starting utilization 52% in a square core | core 2,358.72 um square at 52.4% of synthesized top cells, placed channel cells and SRAMs; the placed check counts 53.7% with scan flops (chip routes 14 and 15) | plan, Floorplan; `make check-chip` |
| 250 um keep-out at the south-west core corner | placed as a blockage on every layer | chip floorplan |
| Pad sides, 74 pads, one VDD and VSS pad per side | placed | `flow/tia_chip/pads.tcl` |
| Signals on Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | signal layers set; Metal5 straps only over the SRAMs (see the power grid record) | chip power grid record |
| Static IR drop at most 2% per rail at 1.25 times the larger of two-channel and scan-shift power (1.0% top, 0.6% channel at functional power) | channel 0.090% (1.08 mV); chip sign-off 0.78% on VDD and 0.82% on VSS at functional power with the channels' power counted; both levels added at 1.25 times the larger of functional, shift and BIST power: at most 1.065% on VDD and 1.250% on VSS against 2%, the top alone 1.250% on VSS against its share of 1.26% | channel route 3, chip route 15, `make ir-combined` |
| BIST of all nine SRAMs, one SRAM per channel at a time | 20,693 core cycles, all pass; an injected fault clears exactly its bit; also on the final netlists of both levels (5 of 5) | bench runs `test=bist`, `test=bistfail`, `make gl-bist-tap`, chip route 15 |
| Bench, coverage and mutants | 12 runs pass at both levels; coverage 99.0% lines and 97.8% branches (channel), 99.3% and 97.9% (chip); mutants caught: channel 27 of 30 and 19 of 20, chip 28 of 30 and 17 of 20 (one more proved equivalent) | `signoff run`, channel route 3, chip route 15 |

Open items are listed in `signoff/pending` and in the verification notes (Known weaknesses).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the design off.
It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

One sign-off item cannot serve this design and stays open with a `tool:` row in `signoff/pending`: the chip's routing check counts the 48 signal pads' bond terminals on TopMetal2 as signal routing above Metal5 (tried again with signoff 1.6d on chip routes 3 to 15, last in the run of route 15 alone, with the same result). `make check-chip`, whose routing-layer check leaves the bond terminals out, stands in for it.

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
