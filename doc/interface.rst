Lohja-TIA interface
===================

This document gives what is seen at the ports and registers of both levels, fully enough to verify the design from it.
Arithmetic, schedules and the reasons behind the sizes are in the plan (Lohja-TIA plan).
All numbers are decimal unless written with ``0x``.
``N`` is the number of observation intervals (the ``INTERVALS`` parameter of tia_channel, 6 in this build).

Chip ports
----------

The chip has 74 pads: 48 signal pads, 5 VDD, 5 VSS, 8 IOVDD and 8 IOVSS.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Dir
     - Clock
     - Function
   * - ``cap_clk``
     - west
     - in
     - 
     - capture clock forwarded by the TDC, 100 MHz
   * - ``cap_data[15:0]``
     - west
     - in
     - cap_clk
     - event word, three words per event
   * - ``cap_frame``
     - west
     - in
     - cap_clk
     - high with the first word of an event
   * - ``core_clk``
     - west
     - in
     - 
     - core clock, 118 MHz (25 MHz in scan shift)
   * - ``hl_in_data[7:0]``
     - north
     - in
     - hl_clk
     - host link receive byte; scan input k in test mode
   * - ``hl_in_valid``
     - north
     - in
     - hl_clk
     - high for every byte of a request packet
   * - ``hl_clk``
     - east
     - out
     - 
     - host link clock, core_clk divided by 4
   * - ``hl_out_data[7:0]``
     - east
     - out
     - hl_clk
     - host link transmit byte; scan output k in test mode
   * - ``hl_out_valid``
     - east
     - out
     - hl_clk
     - a byte is offered
   * - ``hl_out_ready``
     - east
     - in
     - hl_clk
     - the host takes the offered byte
   * - ``rst_n``
     - south
     - in
     - async
     - core and host link reset, active low
   * - ``cap_rst_n``
     - south
     - in
     - async
     - capture reset, active low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south
     - 
     - tck
     - IEEE 1149.1 test access port
   * - ``test_mode``
     - south
     - in
     - static
     - scan test mode
   * - ``scan_en``
     - south
     - in
     - static
     - scan shift enable

Capture port
~~~~~~~~~~~~

An event is 48 bits sent as three 16-bit words on consecutive rising edges of ``cap_clk``.
The first word is marked by ``cap_frame`` high, and the other two follow with ``cap_frame`` low.
Bits 47:32 come first.

.. list-table::
   :header-rows: 1

   * - Event bits
     - Field
   * - 47
     - channel (0 or 1)
   * - 46:9
     - coarse count, 38 bits, in TDC clock periods
   * - 8:0
     - fine code, 9 bits

A ``cap_frame`` that arrives before the third word of the current event discards the partial event and starts a new one.
Words with ``cap_frame`` low that follow a complete event are ignored until the next ``cap_frame``.
An event enters its FIFO at the second rising edge of ``cap_clk`` after its third word.
After ``cap_rst_n`` or ``rst_n`` rises, ``cap_data`` is ignored up to the fifth rising edge of ``cap_clk``, and from then until ``cap_frame`` is seen.

Each channel has a crossing FIFO of 16 events.
When the FIFO of the event's channel is full, the event is dropped, the channel's drop counter (``DROP_COUNT0`` or ``DROP_COUNT1``) is incremented, and the next event written into that FIFO carries the discontinuity flag.

Host link
~~~~~~~~~

The host link runs on ``hl_clk``, which the chip drives at core_clk / 4 (29.5 MHz).
Both directions move one byte per ``hl_clk`` cycle.
The host launches ``hl_in_data``, ``hl_in_valid`` and ``hl_out_ready`` from the rising edge of ``hl_clk``.
They must be valid from 15 ns until 2 ns after the next rising edge, measured at the pins.
The chip launches ``hl_out_data`` and ``hl_out_valid`` one core cycle after the rising edge of ``hl_clk``.
They are valid within 12 ns of that edge and held until at least the next rising edge.

A request packet is framed by ``hl_in_valid``, which is high for every byte of the packet and low for at least one cycle after it.
A byte is taken in every cycle in which ``hl_in_valid`` is high.
While ``rst_n`` is low, and after it releases until ``hl_in_valid`` has been seen low, ``hl_in_valid`` is ignored, so a packet cut by a reset is never parsed.

On the transmit side, a byte is transferred at each rising edge of ``hl_clk`` at which ``hl_out_valid`` and ``hl_out_ready`` are both high.
``hl_out_ready`` acts in the cycle in which it is sampled: the chip offers the next byte in the following cycle, or holds the same byte when ``hl_out_ready`` was low.

Request packets
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes
     - Layout
   * - write
     - 7
     - ``0x57``, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]
   * - read
     - 3
     - ``0x52``, address[15:8], address[7:0]

The address selects a target with bits 15:14 (0 the shared registers, 1 channel 0, 2 channel 1).
Bit 13 must be 0, and bits 12:0 are the word address within the target.
A packet whose first byte is neither opcode, or whose length differs from the opcode's, is discarded and counted in ``BAD_PACKETS``.
Requests are carried out in the order of their packets, and each sees every earlier write done.

Every read is answered with one read response, in the order of the reads.
The transmitter's response queue holds 4 responses, and the host must keep no more than 4 reads outstanding (sent, and not answered in full).
A write is not answered.
A write that is refused (a table owned by conversion or BIST, an illegal value, or a read-only or unmapped address) has no effect.
It is counted in ``REFUSED_COUNT``, and the first refused address since ``REFUSED_ADDR`` was last read is kept there.

Response packets
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Packet
     - Bytes
     - Layout
   * - read response
     - 6
     - ``0x72``, status, data[31:24], data[23:16], data[15:8], data[7:0]
   * - result record
     - 4L + 3
     - ``0x80`` + channel, L, L words with bits 31:24 first, trailer

Status is 0 for a completed read, 1 when the table is owned by conversion or BIST (data 0), and 3 for an unmapped address (data 0).
The trailer of a record packet is ``0x00`` when the packet is complete and ``0xFF`` when it was aborted.
An aborted packet still has its full length, and the words after the abort point are sent as zeros.
A packet is aborted only when a BIST run needs the result buffer and ``hl_out_ready`` has stayed low for 1,024 consecutive link cycles in the middle of that packet.

The transmitter sends packets whole.
At each packet boundary a waiting read response goes first, then the oldest complete record in the result buffer.

Shared registers (target 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``CHIP_ID``
     - RO
     - ``0x54494101``
     - constant
   * - ``0x001``
     - ``STATUS``
     - RO
     - 
     - [0] result buffer empty, [1] BIST running, [2] BIST done
   * - ``0x002``
     - ``DROP_COUNT0``
     - RO
     - 0
     - [15:0] events dropped at FIFO 0, wraps
   * - ``0x003``
     - ``DROP_COUNT1``
     - RO
     - 0
     - [15:0] events dropped at FIFO 1, wraps
   * - ``0x004``
     - ``BAD_PACKETS``
     - RO
     - 0
     - [15:0] discarded request packets, saturates
   * - ``0x005``
     - ``RECORDS_DROPPED``
     - RO
     - 0
     - [15:0] records dropped because the result buffer was full or cleared by BIST, saturates; an aborted packet counts only in ``PACKET_ABORTS``
   * - ``0x006``
     - ``REFUSED_COUNT``
     - RO
     - 0
     - [15:0] refused writes, saturates
   * - ``0x007``
     - ``REFUSED_ADDR``
     - RO, clear on read
     - 0
     - [16] valid, [15:0] first refused address
   * - ``0x008``
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done, [9:1] pass bits as in the TAP register
   * - ``0x009``
     - ``PACKET_ABORTS``
     - RO
     - 0
     - [15:0] aborted record packets, saturates

Channel registers (targets 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``CTRL``
     - RW
     - ``0x1``
     - [0] enable, [1] calibration mode, [2] freeze TIE ring, [3] freeze the TIE ring at the next record close, [4] close the record at the next sample (reads 0), [5] restart lock (reads 0)
   * - ``0x001``
     - ``STATUS``
     - RO
     - 
     - [0] table valid, [1] clearing, [2] converting, [3] calibration total reached, [4] locked, [5] TIE ring frozen, [6] BIST running, from the start pulse on, a wait for a clear or conversion included, [7] record bank draining
   * - ``0x002``
     - ``PERIOD_LEN``
     - RW
     - 4096
     - [15:0] samples per observation period, 1 to 65535 (0 is refused)
   * - ``0x003``
     - ``LOOP``
     - RW
     - ``0x462``
     - [3:0] proportional shift KP, [7:4] integral shift KI, [11:8] averaging shift A
   * - ``0x004``
     - ``LOCK_LIMIT``
     - RW
     - ``0x00100000``
     - largest phase error magnitude, in time units, that keeps lock
   * - ``0x005``
     - ``CAL_SHIFT``
     - RW
     - 16
     - [4:0] calibration total is 2^CAL_SHIFT hits, 16 to 24 (others refused)
   * - ``0x006``
     - ``CAL_COUNT``
     - RO
     - 0
     - hits collected in calibration mode
   * - ``0x007``
     - ``TIE_INDEX``
     - RO
     - 0
     - [8:0] ring index of the last TIE written
   * - ``0x008``
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - samples since the last restart of lock
   * - ``0x009``
     - ``DISCARD_COUNT``
     - RO
     - 0
     - events popped and discarded, saturates
   * - ``0x00A``
     - ``RECORD_COUNT``
     - RO
     - 0
     - [15:0] records closed, [31:16] records lost because the bank was draining
   * - ``0x00B``
     - ``INTERVALS``
     - RO
     - N
     - [3:0] N
   * - ``0x010`` + k
     - ``M_NEXT[k]``
     - RW
     - default table
     - [7:0] m(k) for the next record, 1 to 170 (others refused), k < N
   * - ``0x020`` + k
     - ``M_USED[k]``
     - RO
     - default table
     - [7:0] m(k) of the record in progress
   * - ``0x400`` + i
     - calibration table
     - RW
     - 
     - entry i, i = 0 to 511
   * - ``0x800`` + 2i + h
     - TIE ring
     - RO
     - 
     - entry i, h = 0 the TIE, h = 1 the sample number
   * - ``0xC00`` + 2i + h
     - extrema tree
     - RO
     - 
     - entry i, h = 0 the minimum, h = 1 the maximum
   * - ``0x1000`` + 2i + h
     - prefix-sum ring
     - RO
     - 
     - entry i, h = 0 bits 31:0, h = 1 bits 63:32

A 64-bit table entry is read with one SRAM read at the even address, which returns the lower word and keeps the upper word.
A read of the odd address returns the kept word without an SRAM access, so the two halves always come from one entry.

Default interval lengths m(0) to m(N-1):

.. list-table::
   :header-rows: 1

   * - N
     - m(k)
   * - 6
     - 1, 2, 4, 8, 16, 32
   * - 7
     - 1, 2, 4, 8, 16, 32, 64
   * - 8
     - 1, 2, 4, 8, 16, 32, 64, 128
   * - 9
     - 1, 2, 4, 8, 16, 32, 64, 128, 170
   * - 10
     - 1, 2, 4, 8, 16, 32, 64, 96, 128, 170

Values written to ``M_NEXT`` are copied to ``M_USED`` when a record closes and when lock restarts, so every record is computed with one set of lengths, which it reports.

Register rules
~~~~~~~~~~~~~~

* A write is refused when its 32-bit value lies outside the register's range: ``CTRL`` 0 to 63, ``PERIOD_LEN`` 1 to 65535, ``LOOP`` 0 to ``0xFFF``, ``CAL_SHIFT`` 16 to 24, ``M_NEXT`` 1 to 170.
* Writes to read-only registers, to ``M_USED``, to the TIE, tree and prefix tables and to every shared register are refused as read-only.
* Unmapped channel addresses are ``0x00C`` to ``0x00F``, ``M_NEXT`` and ``M_USED`` with k >= N, ``0x030`` to ``0x3FF``, ``0x600`` to ``0x7FF`` and ``0x1400`` to ``0x1FFF``. An address with bit 13 set or with target 3 is unmapped. Reads of them return status 3, and writes to them are refused.
* Shared addresses ``0x00A`` to ``0x1FFF`` are unmapped.
* ``REFUSED_ADDR`` holds the whole 16-bit packet address, target bits included. Refused reads are not counted.
* Each 64-bit table keeps the upper word of its own last even read, and its odd address returns that word (0 after reset).
* Calibration entries written by the host keep all 32 bits, and such a write does not change the table-valid bit.
* ``CAL_COUNT`` keeps its value after conversion.
* With ``CTRL[0]`` low the channel takes events, counts them as discarded and ignores them. Clearing the bit restarts lock, as ``CTRL[5]`` does.
* ``CTRL[3]`` freezes the ring after the closing sample's TIE is written. ``CTRL[3]`` then clears and ``CTRL[2]`` reads 1, and writing ``CTRL[2]`` low releases the ring.
* ``CTRL[4]`` closes the record after the next sample, with flag 3 alone, also when the period ends at that sample. Any record close clears a pending close request.
* A write may not set both ``CTRL[4]`` and ``CTRL[5]``.
* A change of ``CTRL[1]`` closes the record with flag 0 alone.
* ``CTRL[5]`` restarts lock and closes the record with flags 0 and 3. With an empty record nothing is sent, and ``M_NEXT`` is still copied to ``M_USED``.
* The period ends when the record's sample count is at least ``PERIOD_LEN`` after a sample.
* ``STATUS[4]`` (locked) is high once the current lock has produced a sample.
* The record sequence number starts at 0 after ``rst_n`` and counts every record that closes, lost ones included.
* Discarded events are counted in the record that is open when they happen, and a restart does not clear that count.
* A flagged event in calibration mode is an ordinary hit.
* ``rst_n`` and ``cap_rst_n`` both clear the drop counters.
* A BIST run closes the open record with flag 0 at its start, and every SRAM reads as zero after it. ``CTRL[0]`` keeps its value, ``CTRL[1]`` is cleared, ``SAMPLE_COUNT`` is 0 and ``M_USED`` takes ``M_NEXT``.
* A write of ``CTRL[1]`` during BIST acts after the run, which then clears it. Other ``CTRL`` bits written during a run change the register at once, and a restart or close that they request acts at the run's own close or after the run.
* Clearing ``CTRL[1]`` during the clear lets the clear finish and then converts, and setting it during a conversion lets the conversion finish and then clears.
* A restart or calibration change holds ``ev_ready`` low from the cycle of ``cfg_ack``, so every event taken after the answer follows the discontinuity.
* The record bank is judged busy when the snapshot is taken, 3N+13 cycles after the closing event was taken. It is free from the cycle in which ``res_last`` is high, and ``STATUS[7]`` is high from the snapshot until that cycle.
* A record that a restart, a calibration change or a BIST run closes has its snapshot 3N+13 cycles after the frame that closes it starts, which follows the frame in progress (for BIST, also a clear or conversion in progress).
* Word 1 of a record holds the lost count at its own snapshot, and flag 2 is set only on the first record sent after one or more losses.
* ``DISCARD_COUNT`` and the record's discard count are 32 bits and saturate. Both halves of ``RECORD_COUNT`` wrap.
* The uncalibrated flag follows the table state at each sample's own event.
* While ``res_valid`` is low, ``res_data`` holds the next word.

When requests meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host table access and the edge pipeline on one SRAM
     - the host access waits for a cycle that the frame leaves free, at most one frame of 3N+4 cycles
   * - host read of a TIE, tree or prefix entry that the current edge writes
     - the order is free, so the read returns the old or the new value; a frozen TIE ring is stable
   * - host access to the calibration table while clearing, in calibration mode or converting
     - refused at once with status 1 (busy)
   * - host access to any table of a channel during BIST, and to its registers
     - tables refused at once with status 1, registers served
   * - ``CTRL`` calibration bit changed while events arrive
     - the change is a discontinuity; events during clearing and conversion are popped, counted in ``DISCARD_COUNT`` and discarded
   * - record closes while the record bank is still draining
     - the old record is kept and sent whole, the new one is discarded whole, counted in ``RECORD_COUNT[31:16]``, and the next record sent has flag bit 2
   * - result buffer full when a record starts
     - the whole record is dropped and counted in ``RECORDS_DROPPED``
   * - crossing FIFO full when an event arrives
     - the new event is dropped and counted; the next event carries the discontinuity flag
   * - BIST start while a record packet is being sent
     - the transmitter finishes the packet, or aborts it after 1,024 link cycles of ``hl_out_ready`` low; BIST of the result buffer starts after that
   * - BIST start while a channel converts or clears its table
     - the channel's BIST starts when the conversion or clear ends
   * - two channels' records ready at once
     - the packer takes whole records, alternating between the channels
   * - ``M_NEXT`` written during a period
     - takes effect at the next record close or restart
   * - read of a register that an event changes, or a write, within 3N+13 cycles after the event is taken
     - each field takes the event in a cycle of its own in that time, so the order is free: a read may see the event or not, and a write may act on it or not (an ``M_NEXT`` write may or may not be copied by a close that the event causes); a restart or calibration change follows the event, and so does every request answered after it, while the ``CTRL[2]`` and ``CTRL[3]`` of its own write may act on the event

Result record
~~~~~~~~~~~~~

A channel closes a record at the end of each observation period (``PERIOD_LEN`` samples), on a host close command, and on a discontinuity when the record holds at least one sample.
The record has L = 16 + 4N + ceil(N/4) words (50 at N = 8).

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - [31:24] ``0xA5``, [23:16] L, [15:12] N, [7:0] flags
   * - 1
     - [15:0] record sequence number, [31:16] records lost in all
   * - 2
     - samples in the record
   * - 3
     - events discarded during the record
   * - 4, 5
     - period minimum, maximum (signed, time units)
   * - 6, 7
     - period mean: mean_f[47:16], then mean_f[15:0] in bits 31:16
   * - 8, 9
     - period variance, bits 63:32 then 31:0
   * - 10 to 15
     - the same six words for cycle-to-cycle jitter
   * - 16 + k
     - MTIE[k], unsigned, time units
   * - 16 + N + 2k, 17 + N + 2k
     - TDEV sum of squares for interval k, bits 63:32 then 31:0
   * - 16 + 3N + k
     - TDEV terms for interval k
   * - 16 + 4N + j
     - m(4j) in [7:0], m(4j+1) in [15:8], m(4j+2) in [23:16], m(4j+3) in [31:24], zero past N-1

Flags: [0] closed by a discontinuity, [1] uncalibrated (a sample was interpolated without a valid table), [2] records were lost before this one, [3] closed by the host, [4] the discontinuity was a loss of lock.

tia_channel ports
-----------------

Every output comes from a register and every input goes into a register.
All ports are on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, asserted asynchronously, released synchronously by the top
   * - ``ev_valid``
     - in
     - 1
     - an event is offered
   * - ``ev_ready``
     - out
     - 1
     - the channel takes the offered event at this edge
   * - ``ev_data``
     - in
     - 48
     - [47] discontinuity flag, [46:9] coarse count, [8:0] fine code
   * - ``cfg_req``
     - in
     - 1
     - one-cycle request; the next waits for ``cfg_ack``
   * - ``cfg_write``
     - in
     - 1
     - write when high
   * - ``cfg_addr``
     - in
     - 13
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle answer
   * - ``cfg_busy``
     - out
     - 1
     - with ``cfg_ack``: refused, with the reason in ``cfg_rdata[1:0]`` (1 busy, 2 illegal value, 3 read-only or unmapped)
   * - ``cfg_rdata``
     - out
     - 32
     - read data, with ``cfg_ack``
   * - ``res_valid``
     - out
     - 1
     - a record word is transferred in every cycle it is high
   * - ``res_data``
     - out
     - 32
     - record word
   * - ``res_last``
     - out
     - 1
     - last word of a record
   * - ``res_ready``
     - in
     - 1
     - the top can take words; registered in the channel, so up to two words follow its fall
   * - ``bist_start``
     - in
     - 1
     - one-cycle start pulse
   * - ``bist_done``
     - out
     - 1
     - high from the end of a run until the next start
   * - ``bist_pass``
     - out
     - 4
     - [0] calibration, [1] TIE ring, [2] extrema tree, [3] prefix-sum ring; valid with ``bist_done``
   * - ``test_mode``
     - in
     - 1
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (stitched by the flow)

A word on ``res_`` in cycle c needs ``res_ready`` high in cycle c-2.
``cfg_ack`` follows ``cfg_req`` within 3N+12 cycles.
``rst_n`` clears ``ev_ready``, ``res_valid``, ``cfg_ack`` and ``bist_done`` at once, and ``bist_done`` stays low after a reset until a run ends.
``bist_pass`` reads 1111 from an accepted start and is valid with ``bist_done``.

An event transfer happens at an edge where ``ev_valid`` and ``ev_ready`` are both high.
After a transfer, ``ev_ready`` stays low for at least 3N+3 cycles, so the channel takes at most one event every 3N+4 cycles.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``0001``.
``trst_n`` resets the TAP controller and the instruction register directly, so the TAP acts on the first rising edge of ``tck`` after ``trst_n`` rises.
Test-Logic-Reset selects ``IDCODE``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0000``
     - ``EXTEST``
     - boundary scan, 43 cells
   * - ``0001``
     - ``IDCODE``
     - 32 bits, ``0x17A10001``
   * - ``0010``
     - ``SAMPLE/PRELOAD``
     - boundary scan, 43 cells
   * - ``1000``
     - ``BIST_START``
     - bypass; Update-IR with this code starts one BIST run
   * - ``1001``
     - ``BIST_STATUS``
     - 10 bits: [0] done, [4:1] channel 0 pass, [8:5] channel 1 pass, [9] result buffer pass
   * - ``1111`` and others
     - ``BYPASS``
     - 1 bit, captures 0

The boundary-scan register covers every signal pad except the TAP's own five.
Cell 0 is nearest ``tdo``.
Cells of output pads (``hl_clk``, ``hl_out_data``, ``hl_out_valid``) capture the core's value and, in ``EXTEST``, drive the pad from their update stage.
Cells of input pads capture the pad.

.. list-table::
   :header-rows: 1

   * - Cells
     - Pads
   * - 0
     - ``cap_clk``
   * - 1 to 16
     - ``cap_data[0]`` to ``cap_data[15]``
   * - 17, 18
     - ``cap_frame``, ``core_clk``
   * - 19 to 26
     - ``hl_in_data[0]`` to ``hl_in_data[7]``
   * - 27, 28
     - ``hl_in_valid``, ``hl_clk``
   * - 29 to 36
     - ``hl_out_data[0]`` to ``hl_out_data[7]``
   * - 37, 38
     - ``hl_out_valid``, ``hl_out_ready``
   * - 39 to 42
     - ``rst_n``, ``cap_rst_n``, ``test_mode``, ``scan_en``

A BIST run tests all nine SRAMs with March C- through their BIST ports.
Each channel tests its four SRAMs one after another while the top tests the result buffer, which takes about 20,600 core cycles (0.18 ms).
A start while a run is in progress is ignored.
``trst_n`` does not stop a run, and the result stays readable after it.
After a run the calibration tables are invalid, the calibration bits of both ``CTRL`` registers are cleared, the result buffer is empty, and each channel restarts lock with a discontinuity.
