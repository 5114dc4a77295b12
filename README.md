# Lohja-TIA

Lohja-TIA is a two-channel time-interval and wander analyzer in IHP SG13G2.
An external TDC sends 48-bit edge events over a 16-bit port with a forwarded clock.
Each channel calibrates the fine code, recovers its own ideal clock with a second-order loop, and measures TIE, period and cycle-to-cycle jitter, MTIE and TDEV over six observation intervals.
Configuration and result packets travel over a byte-wide host link.
The core runs at 118 MHz, and the chip has nine SRAMs, a 74-pad ring, full scan, an IEEE 1149.1 TAP and memory BIST.

![Routed chip, route 5](runs/images/tia_chip_routed.png)

The design is built in two levels: the channel (`tia_channel`) is hardened once and placed twice (`u_ch0`, `u_ch1`) inside `tia_chip`.
The specification is the Lohja-TIA plan, with ports, packets and registers in the Lohja-TIA interface document and the review findings in the design review, all under `doc/`.

## Status

The design is not signed off.
The RTL is frozen (Lohja-TIA plan, Floorplan), and the core outline follows from 52% utilization.
Both levels are routed to GDS with no router marker, and both have a full `signoff run` with `--record`; both end SIGNOFF OPEN.

* `tia_channel` (route 2, signed again on the rebuilt channel with `--record`): SIGNOFF OPEN. Every check passes except electrical, where two SRAM data inputs see too much slew and the partition's ports have no buffers. Its figures are in `runs/signoff.csv`.
* `tia_chip` (route 5, refilled): SIGNOFF OPEN, so the chip is not signed off. 23 checks pass, among them LVS, equivalence, crossings, clocks, gate-level simulation and coverage; hold is met at every corner. Every miss is on the pending list: setup -0.770 ns (func) and -1.251 ns (capture), IR drop 1.10% on VDD, one Metal1 density window under 25%, a clock-tree root with fanout 16, one antenna net, the channel's own OPEN verdict and the routing-layer tool row. The figures are in `runs/tia_chip_route5.rst`; routes 3 and 4 in their own records.

| Target | Measured | Run, commit |
|---|---|---|
| Core clock 118 MHz at the slow corner with OCV | channel: sign-off setup +0.101 ns in func, capture and bist. Chip: sign-off setup -0.770 ns in func and bist (packet parser into the command unit read mux), -1.251 ns in capture (link registers at full rate); recovery and removal met | channel route 2, chip route 5 |
| Hold at every corner | channel: +0.018 ns (fast). Chip: sign-off +0.031 ns (fast); flat timing of both levels -0.012 ns at the fast corner (15 scan inputs) | channel route 2, chip route 5 |
| One edge every 3N+4 cycles per channel | `FIGURE edge_cycles 22` at N = 6 (limit 22) | bench run `test=workload` |
| N from 6 to 10, nearest 31,500 instances | N = 6; 2 x 35,743 + 15,713 = 87,199 synthesized cells, so the planned total is missed at every N | plan, Sizes |
| Size limits (1.5 x 25,000 channel, 1.5 x 13,000 top) | 35,743 and 15,713 synthesized cells | `make channel-synth`, `make chip-synth` |
| Eight chains within 2%, lockups at clock changes | 2,173 to 2,174 flops (0.05%), traced in the final netlists; 58 of 58 shift checks pass on them | `make check-chains`, `make gl-scan`, chip route 5 |
| Starting utilization 52% in a square core | core 2,358.72 um square at 52.1% of synthesized top cells, placed channel cells and SRAMs; the placed check counts 53.3% with scan flops | plan, Floorplan; `make check-chip` |
| 250 um keep-out at the south-west core corner | placed as a blockage on every layer | chip floorplan |
| Pad sides, 74 pads, one VDD and VSS pad per side | placed | `flow/tia_chip/pads.tcl` |
| Signals on Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2 | signal layers set; Metal5 straps only over the SRAMs (see the power grid record) | chip power grid record |
| Static IR drop at most 1% at the top (0.6% inside the channel) | channel 0.09% (1.08 mV); chip 1.10% on VDD with the channels' power counted, VSS met; both levels added at 1.25 times the larger of functional, shift and BIST power 1.59% (route 4) | channel route 2, chip routes 4 and 5, `make ir-combined` |
| BIST of all nine SRAMs, one SRAM per channel at a time | 20,757 core cycles, all pass; an injected fault clears exactly its bit; also on the final netlists of both levels | bench runs `test=bist`, `test=bistfail`, `make gl-bist-tap` |
| Bench, coverage and mutants | 12 runs pass at both levels; coverage 99.0% lines and 97.8% branches (channel), 99.3% and 97.8% (chip, route 4 sign-off); mutants caught: channel 27 of 30 and 19 of 20, chip 28 of 30 and 17 of 21 | `signoff run` |

Open items are listed in `signoff/pending` and in the verification notes (Known weaknesses).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level signs the design off.
It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

One sign-off item cannot serve this design and stays open with a `tool:` row in `signoff/pending`: the chip's routing check counts the 48 signal pads' bond terminals on TopMetal2 as signal routing above Metal5 (tried again with signoff 1.6d on chip routes 3 to 5, with the same result). `make check-chip`, whose routing-layer check leaves the bond terminals out, stands in for it.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs the model's self-tests, checks the generated cases, runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the channel bench at INTERVALS 6 and 10 (`make bench-intervals`), the four-state reset check (`make xcheck-reset`), the channel flow through placement with its placement check and early sign-off, and the chip synthesis with its early sign-off.
It prints one line per check and ends with `N passed, N failed`.

The full build and sign-off, which takes about four hours on 8 threads:

    make signoff

It builds the channel to GDS and its views, runs `signoff run` on it, builds the chip to GDS on those views and runs `signoff run` on it, then runs the project's own checks (`OWN_CHECKS`) and writes the hand-off views.
Every stage runs again only when the content of one of its inputs changed.

Other targets:

| Target | What it does |
|---|---|
| `make channel-finish`, `make channel-abstract` | channel flow to GDS; extraction and the timing and physical views, one corner per session |
| `make chip-finish`, `make chip-final-image` | chip flow to the filled and sealed GDS; picture |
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
