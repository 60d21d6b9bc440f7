Brocken-DEINT interface
=======================

The block takes equalized carriers in eq_clk and delivers soft bits for layers A and B in core_clk, with a TMCC
parameter sideband beside them. A host configures it through a four-phase register port in reg_clk. The function
behind the ports is given in the specification. This note gives the ports, their transfer rules, the registers
and the outcome wherever two requests meet.

Top-level ports
---------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 87.5 MHz processing clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core_clk domain reset, active low
   * - ``eq_clk``
     - in
     - 1
     -
     - 65.016 MHz equalizer clock
   * - ``eq_rst_n``
     - in
     - 1
     - async
     - eq_clk domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 20 MHz register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reg_clk domain reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every register and holds the resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 12
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan_clk
     - chain outputs (0 in the RTL until the chains are stitched)

Carrier input
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``carrier_valid``
     - in
     - 1
     - eq_clk
     - a carrier is presented
   * - ``carrier_ready``
     - out
     - 1
     - eq_clk
     - the block accepts a carrier
   * - ``carrier_i``
     - in
     - 10
     - eq_clk
     - in-phase value, two's complement
   * - ``carrier_q``
     - in
     - 10
     - eq_clk
     - quadrature value, two's complement
   * - ``carrier_csi``
     - in
     - 4
     - eq_clk
     - channel state information, bits [3:2] are used as the CSI class
   * - ``carrier_index``
     - in
     - 13
     - eq_clk
     - carrier number k inside its segment, 0 to Ns-1
   * - ``carrier_symbol``
     - in
     - 8
     - eq_clk
     - symbol tag, +1 mod 256 for each OFDM symbol
   * - ``carrier_segment``
     - in
     - 4
     - eq_clk
     - ISDB-T segment number (1, 0, 2)

Soft-bit streams and TMCC sideband
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``layer_a_valid``
     - out
     - 1
     - core_clk
     - a layer A carrier's soft bits are presented
   * - ``layer_a_ready``
     - in
     - 1
     - core_clk
     - the consumer accepts them
   * - ``layer_a_soft``
     - out
     - 24
     - core_clk
     - soft_n at bits [4n+3:4n], n = 0 to 5, 4-bit two's complement, positive favours 0
   * - ``layer_a_start``
     - out
     - 1
     - core_clk
     - 1 on the transfer of the symbol's first carrier (P = 0)
   * - ``layer_b_valid``, ``layer_b_ready``, ``layer_b_soft``, ``layer_b_start``
     - out, in, out, out
     - 1, 1, 24, 1
     - core_clk
     - the same for layer B
   * - ``tmcc_valid``
     - out
     - 1
     - core_clk
     - one-cycle pulse, ``tmcc_param`` holds a new symbol's parameters
   * - ``tmcc_param``
     - out
     - 32
     - core_clk
     - parameters of the symbol being output (table below)

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 14 48

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``ctl_req``
     - in
     - 1
     - reg_clk
     - request, four-phase
   * - ``ctl_write``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``ctl_addr``
     - in
     - 8
     - reg_clk
     - register address
   * - ``ctl_wdata``
     - in
     - 16
     - reg_clk
     - write data
   * - ``ctl_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``ctl_rdata``
     - out
     - 16
     - reg_clk
     - read data, loaded as ``ctl_ack`` rises (0 for a write) and held until the next rise

The timing budgets of these ports (6.9 ns for the carrier input, 4.6 ns for the streams and sideband, 25 ns for the
register port, counted from the mean clock arrival) are derived in the specification, section Port budgets.

Transfer rules
--------------

A valid/ready port transfers one item on a rising edge of its clock at which valid and ready are both high. This
holds for the carrier input and both soft-bit streams.

* ``carrier_ready`` does not depend on ``carrier_valid`` in the same cycle, and the source need not hold a carrier
  that has not been accepted.
* ``layer_x_valid``, ``layer_x_soft`` and ``layer_x_start`` come from flops. Once valid is high it stays high with
  the same data until the transfer, except at a core reset. While valid is low, ``layer_x_soft`` and
  ``layer_x_start`` keep the values of the last transfer offered, and they are 0 from a core reset until the first
  one after it.
* ``layer_x_ready`` may be held low for any time. Each layer carries exactly its layer length of transfers per
  symbol (Nd or 2·Nd or 3·Nd, or none), in layer position order.
* The two layers are independent. A held layer never stops the other from completing its current symbol, and
  neither layer starts symbol n+1 before both have completed symbol n.
* ``tmcc_valid`` pulses for one cycle before the first transfer of each output symbol on either layer.
  ``tmcc_param`` holds that symbol's parameters from the pulse until the next pulse. It is 0 from a core reset until
  the first pulse after it.

The register port is a four-phase handshake:

1. The host raises ``ctl_req`` with ``ctl_write``, ``ctl_addr`` and ``ctl_wdata`` stable, and holds them until
   ``ctl_ack`` rises.
2. The block performs the access in core_clk and raises ``ctl_ack``, with ``ctl_rdata`` valid for a read.
3. The host drops ``ctl_req``.
4. The block drops ``ctl_ack``. The host may raise the next request once ``ctl_ack`` is low.

Every access is acknowledged, including one to an unmapped address. The request and the acknowledge each pass a
two-flop synchronizer, which gives this timing in rising clock edges:

* The front end takes a request on the first reg_clk edge at which ``ctl_req`` is high, ``ctl_ack`` is low and
  core's acknowledge of the previous request is seen low.
* Core sees the request on the second core_clk edge after that, and it performs the access and raises its
  acknowledge on the third. The exception is a configuration write whose send is deferred, below.
* The front end sees the acknowledge on the second reg_clk edge after that, and it raises ``ctl_ack`` and loads
  ``ctl_rdata`` on the third.
* ``ctl_ack`` falls on the first reg_clk edge at which ``ctl_req`` is low. Core drops its acknowledge on the third
  core_clk edge after that, and the front end sees it low from the second reg_clk edge after that.

At the nominal clocks the three core_clk edges fit into one reg_clk cycle, so ``ctl_ack`` rises on the third
reg_clk edge after the request is taken.

Core sends its configuration to eq on the core_clk edge on which the link enters RUN and on the edge after each
write to CONTROL or OVERRIDE_*, but never two sends less than nine edges apart. A send that would come sooner is
made on the ninth edge after the previous one. A configuration write performed on the edge of a send or on one of
the seven edges after it is therefore acknowledged on the ninth edge after that send, together with the send that
carries it. Its acknowledge comes up to nine core_clk edges after the access, and ``ctl_ack`` up to three reg_clk
cycles later than the timing above. At the nominal clocks two accesses through the port are at least 30 edges
apart, so only the send on entering RUN can defer a write.

TMCC parameter sideband
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field of ``tmcc_param``
   * - [1:0]
     - mode (1 to 3)
   * - [4:2]
     - layer A modulation, effective (after the modulation delay)
   * - [7:5]
     - layer A code rate, effective
   * - [10:8]
     - layer A interleave code
   * - [14:11]
     - layer A segments
   * - [17:15]
     - layer B modulation, effective
   * - [20:18]
     - layer B code rate, effective
   * - [23:21]
     - layer B interleave code
   * - [27:24]
     - layer B segments
   * - [28]
     - partial reception
   * - [29]
     - held: the decoder's held flag as left by every carrier before the symbol's first one, so a restart that
       the first carrier brings shows from the next symbol. It is carried in the symbol's record, and it is 0 when
       the symbol's set came from the override registers
   * - [30]
     - layer A unsupported (only a layer with cells in the symbol's arrangement is flagged)
   * - [31]
     - layer B unsupported (never set in one-layer and one-segment reception)

The interleave codes, segments and partial flag are those of the symbol's applied set. The effective modulation and
code rate follow the modulation delay of the specification, section Symbol processing.

Registers
---------

Addresses are 8 bits and data 16 bits. Unmapped addresses read 0 and ignore writes. Bits outside the listed fields
read 0 and ignore writes, and a write to a read-only register is ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xDE10
     -
   * - 0x01
     - CONTROL
     - RW
     - 0x0007
     - [1:0] mode (a write of 0 leaves the field unchanged), [2] three_segment, [3] override
   * - 0x02
     - OVERRIDE_A
     - RW
     - 0x0401
     - [12:0] layer A set (QPSK, 1/2, code 0, 1 segment at reset)
   * - 0x03
     - OVERRIDE_B
     - RW
     - 0x0D02
     - [12:0] layer B set (64QAM, 3/4, code 0, 2 segments at reset)
   * - 0x04
     - OVERRIDE_FLAGS
     - RW
     - 0x0001
     - [0] partial reception
   * - 0x08
     - TMCC_STATUS
     - RO
     - 0x0000
     - [0] locked, [1] held, [2] set valid, [6:3] countdown, [7] A unsupported, [8] B unsupported
   * - 0x09
     - TMCC_A
     - RO
     - 0x0000
     - [12:0] applied layer A set as decoded (not delayed)
   * - 0x0A
     - TMCC_B
     - RO
     - 0x0000
     - [12:0] applied layer B set as decoded
   * - 0x0B
     - TMCC_FLAGS
     - RO
     - 0x0000
     - [0] partial reception of the applied set
   * - 0x0C
     - STATUS
     - RO
     - 0x0000
     - [0] link up (core in RUN), [1] bank clear in progress, [2] symbol in progress
   * - 0x0D
     - SYMBOLS
     - RO
     - 0x0000
     - [15:0] processed symbols, wrapping
   * - 0x0E
     - ERRORS
     - RW
     - 0x0000
     - [7:0] tag gaps, saturating at 255, [8] TMCC lock lost. Any write clears the register

A layer set (OVERRIDE_A, OVERRIDE_B, TMCC_A, TMCC_B) has the TMCC bit order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [12:10]
     - modulation: 0 DQPSK, 1 QPSK, 2 16QAM, 3 64QAM, 4 to 7 unused
   * - [9:7]
     - code rate, passed on unchanged (0 is 1/2, 2 is 3/4)
   * - [6:4]
     - interleave code: 0 to 3, 4 to 7 unused
   * - [3:0]
     - number of segments, 15 for an unused layer

ERRORS[8] is set in the core_clk cycle after TMCC_STATUS[0] (locked) falls from 1 to 0, and it stays set until a
write to ERRORS or a core reset. A host that polls TMCC_STATUS misses a loss of lock that is shorter than its poll
interval, and this bit keeps it. Release 1.2 made the bit on the spare cells in metal alone; from release 1.3 it is
part of the RTL. Release 1.1 reads 0 there. A write clears ERRORS at the end
of the core_clk cycle after the one in which it is performed, and a fall of the lock flag or a tag gap in that
cycle is kept.

TMCC_STATUS[2:0], [6:3], TMCC_A, TMCC_B and TMCC_FLAGS come from the latest TMCC report. They show the decoder's
applied set even while the override is on. While TMCC_STATUS[2] is 0, TMCC_A, TMCC_B and TMCC_FLAGS read 0.
TMCC_STATUS[8:7] are the unsupported flags of the last processed symbol and change with ``tmcc_param``.

Resets
------

Each reset asserts asynchronously and releases synchronously in its own domain: the domain's logic leaves reset
on the second rising edge of its clock after the reset input has risen. A reset of one domain alone has these
effects.

``core_rst_n`` alone:

* Core registers return to their reset values. ``layer_a_valid`` and ``layer_b_valid`` go low, and the partitions
  empty.
* The link goes down. eq abandons the symbol in progress and frees both buffers, so ``carrier_ready`` is low.
* All banks are cleared (2,048 core_clk cycles after the reset ends), then the link comes up again.
* eq resends its TMCC report and core sends its configuration, which is now the reset configuration. The host
  rewrites its configuration.
* The first symbol passed on afterwards is the first symbol that eq starts in RUN. It starts at a symbol's first
  carrier.
* A register request in flight completes its handshake after the reset ends. Whether the access is performed
  before the reset, after it, or both, is free.

``eq_rst_n`` alone:

* The eq pipeline, the TMCC decoder (applied set invalid) and the link state are reset, and ``carrier_ready`` is
  low.
* Core sees ``eq_up`` low, stops reading, drops pending symbols and clears all banks once the partitions and
  merges have drained. A symbol that core is reading at that moment is cut short. The cells already sent to the
  partitions still leave through the outputs and the rest of that symbol is not output.
* The link comes up again, eq sends a TMCC report with the set invalid and core resends its configuration. If the
  eq reset strikes while core waits in UP_WAIT, core gives up after 4,096 core_clk cycles, clears the banks again
  and brings the link up.
* With the override on, symbols are passed again at once. Otherwise they are passed after two agreeing clean
  frames (or a countdown to 0).
* Core keeps its last processed symbol, both modulation queues and the symbol count. A symbol that core has begun
  when it sees ``eq_up`` low has its tag check and parameter comparison, but no ``tmcc_valid`` and no count in
  SYMBOLS.

``reg_rst_n`` alone:

* The front end returns to idle and drops ``ctl_ack``, and ``ctl_rdata`` is 0.
* A request in flight may or may not have been performed. The register file is in core and keeps its values.
* The front end takes a new request only after it has seen core's acknowledge low, so a request made at once is
  delayed, not lost.

No port accepts a transfer while the logic behind it is in reset, clearing or not linked:

* ``carrier_ready`` is low while eq is in reset, while the link is not in RUN (which covers a core reset and the
  clear after it), after the link enters RUN until core's configuration has arrived, while the next buffer is still
  owned by core at a symbol start, in the cycle after a symbol's last carrier, and for 65 or 66 eq_clk cycles
  during each TMCC decode.
* ``layer_x_valid`` and ``tmcc_valid`` are low while core is in reset.
* ``ctl_ack`` never rises while the reg or core logic is in reset.
* The partition's ``cell_ready`` is low while the partition is in reset or clearing.

A carrier presented in the first cycle after ``eq_rst_n`` is released is not accepted, because the link needs
several cycles of both clocks to reach RUN. ``carrier_ready`` falls within four eq_clk cycles of the assertion of
``core_rst_n``. A carrier accepted before that belongs to the symbol that eq abandons. A register request in the
first cycle after either ``reg_rst_n`` or ``core_rst_n`` is released is performed once both sides are out of reset.

Meeting requests
----------------

Where two requests can meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - write to CONTROL or OVERRIDE_* while a symbol is in progress
     - The register reads back the new value at once. The symbol in progress in eq, and every symbol already
       passed to core, keep the configuration they started with. The new configuration applies from the next
       symbol that eq starts. A symbol whose first carrier is accepted after ``ctl_ack`` of the write has risen
       always uses it. For a symbol that starts between the request and the acknowledge either is allowed, and
       one symbol never mixes two configurations
   * - two configuration writes in a row
     - Each write sends the whole configuration, so a symbol that starts between them uses the intermediate one.
       The host writes OVERRIDE_* before it sets ``CONTROL.override``, or stops the carriers for the change
   * - write to ERRORS in the cycle of a tag-gap increment
     - ERRORS becomes 1
   * - write to ERRORS in the cycle in which the lock flag falls
     - ERRORS[8] is set, and the tag-gap count is cleared
   * - TMCC report arriving during a register read
     - The read returns the value of the core_clk cycle in which it is performed. A report updates TMCC_STATUS,
       TMCC_A, TMCC_B and TMCC_FLAGS in one cycle, so one read never mixes two reports, but two successive reads
       may come from two reports
   * - read of SYMBOLS, ERRORS or STATUS while they change
     - The value of the core_clk cycle in which the read is performed
   * - order of layer A and layer B cells in the distributor
     - Free. Each layer goes in its own position order, and the outputs do not depend on the interleave
   * - both layers held
     - Each layer resumes where it stopped when its ready returns. Neither starts the next symbol before both have
       finished the current one, and the input stalls (``carrier_ready`` low) once both buffers are owned by core
   * - one layer held
     - The other layer completes the current symbol and then waits for the held layer
   * - parameter change that needs a clear
     - The clear runs before the first cell of the symbol that brings the change, and that symbol's output comes
       from the cleared delay lines. The other layer's lines are kept unless the mode, reception or arrangement
       changed
   * - configuration write while banks are clearing
     - The clear completes. The write affects only symbols that eq starts later
   * - done toggle or TMCC report while core is not in RUN
     - A done toggle is not taken as a symbol. The TMCC report is sent again when the link reaches RUN

Partition ports
---------------

The partition ``deint_part`` is delivered as a hardened block. Its signal pins are on the edge facing the strip.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - name
     - direction
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - clock, from the partition's regional gate
   * - ``core_rst_n``
     - in
     - 1
     - reset, already synchronized
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs (0 in the RTL)
   * - ``cell_valid``
     - in
     - 1
     - a cell is presented
   * - ``cell_ready``
     - out
     - 1
     - the partition accepts a cell
   * - ``cell_data``
     - in
     - 12
     - cell: I5 [11:7], Q5 [6:2], CSI class [1:0]
   * - ``cell_layer``
     - in
     - 1
     - 0 layer A, 1 layer B
   * - ``cell_slot``
     - in
     - 2
     - time-interleaving slot 0 to 2
   * - ``cell_carrier``
     - in
     - 9
     - carrier number i in the slot, 0 to Nd-1
   * - ``cfg_mode``
     - in
     - 2
     - mode 1 to 3
   * - ``cfg_a_interleave``, ``cfg_b_interleave``
     - in
     - 3, 3
     - interleave codes
   * - ``cfg_a_modulation``, ``cfg_b_modulation``
     - in
     - 3, 3
     - effective modulation codes
   * - ``cfg_a_block``, ``cfg_b_block``
     - in
     - 1, 1
     - layer blocked: no bank access, no pointer change, soft bits 0
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle start of a clear
   * - ``cfg_clear_slots``
     - in
     - 3
     - bit s selects slot s for the clear
   * - ``soft_a_valid``
     - out
     - 1
     - layer A soft bits presented
   * - ``soft_a_ready``
     - in
     - 1
     - layer A soft bits accepted
   * - ``soft_a_data``
     - out
     - 24
     - layer A soft bits
   * - ``soft_b_valid``, ``soft_b_ready``, ``soft_b_data``
     - out, in, out
     - 1, 1, 24
     - the same for layer B
   * - ``stat_busy``
     - out
     - 1
     - a cell is in flight anywhere in the partition, or a clear is running
   * - ``stat_clearing``
     - out
     - 1
     - a clear is running

The partition follows these rules:

* ``cell_ready``, ``soft_*_valid`` and ``soft_*_data`` come straight from flops, and each valid/ready pair transfers
  when both are high.
* ``cfg_*`` is stable while ``stat_busy`` is high. A clear starts with a one-cycle ``cfg_clear`` and
  ``cfg_clear_slots``, and ``cell_ready`` is low until it has finished.
* Each layer's soft bits leave in the order in which that layer's cells arrived.
* The top keeps at most ROB_DEPTH/2 cells of each layer in flight in a partition, by a credit counter for each
  partition and layer that returns a credit on each ``soft_a`` or ``soft_b`` transfer. Within that limit the
  partition accepts and completes the cells of one layer while the other layer's output is held. ``cell_ready``
  drops only for a clear and for short bank contention that resolves by itself.
* A partition receives only carriers i = k (mod 4) for its own fixed k, and in each symbol every such carrier of
  each slot that a layer uses, in increasing i within the slot.
* A slot's delay lines hold only for the mode and interleave code they were filled with. A change of either for a
  layer that is not blocked and has a non-zero code needs a clear of that layer's slots first, and after
  ``core_rst_n`` every slot must be cleared before it is used. A blocked layer keeps its lines and pointers, so
  unblocking it with the same mode and code continues them.
* A cell accepted at the edge that samples ``cfg_clear`` is processed before the clear: its soft bits come from the
  line as it was, and the clear removes its write. A ``cfg_clear`` with ``cfg_clear_slots`` = 0 clears nothing and
  leaves ``stat_clearing`` low.

These bounds hold for the partition as built and are checked by its testbench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - bound
   * - ``stat_busy``
     - high from the edge that accepts a cell until that cell's soft transfer, and while ``stat_clearing`` is high;
       falls at most one cycle after the last of these
   * - ``stat_clearing``
     - rises within two cycles of ``cfg_clear`` and stays high for the sweep (1,024 cycles for slot 0, 512 each for
       slots 1 and 2) plus at most 8 cycles
   * - ``cell_ready``
     - low in the first cycle after ``core_rst_n`` is released and in the cycle after ``cfg_clear``; outside a clear
       low for at most two consecutive cycles; high whenever the partition is empty and no clear is requested or
       running
   * - ``soft_a_valid``, ``soft_b_valid``
     - for an isolated cell, high at most 7 cycles after the edge that accepts it, or 4 cycles when it makes no bank
       access
