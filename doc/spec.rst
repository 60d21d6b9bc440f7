Brocken-DEINT specification
===========================

**RTL freeze: declared.** The RTL is frozen as of commit 6666881 (ROB_DEPTH 18), which the first whole sign-off
runs of both levels used. From then on an RTL change needs a reason from a report, a review or a failing test, and
coverage runs in CI. Release 1.3 changes the RTL for two such reasons. ERRORS bit 8 (TMCC lock lost), which release
1.2 made on the spare cells in metal alone, enters the RTL as a full-layer revision takes in a metal fix. Three
local clock gates stop event-loaded registers of the link and the register file, because the idle power breakdown
(power-r05) put most of the top's idle power into clocks that never stop (Power). After release 1.3, tests written
from this specification failed on six points of the carrier port, the link crossings and the status flags, and
their fix changes the RTL again (run record "Carrier port, link crossings and status flags"). The measured outlines
that join the limits as die-area goals are the partition's 3,228.48 um by 1,338.12 um (4,320,094 um²) and the top's
6,576.96 um by 3,288.48 um (21,628,201 um², 2:1).

Brocken-DEINT is the layer demultiplexer and deinterleaver of our ISDB-T one- and three-segment receiver, built
in IHP SG13G2. Equalized carriers arrive from the equalizer in eq_clk. The block quantizes every data carrier to a
12-bit cell, decodes TMCC to learn which segments belong to layers A and B, undoes the frequency interleaving and
writes each symbol into one of two ping-pong buffers. In core_clk (87.5 MHz) a scheduler hands the symbol to four
identical partitions. Each partition owns a quarter of the carriers and holds their time-deinterleaver delay lines
in four single-port banks, followed by a reorder buffer and a CSI-weighted soft demapper. Two merges put the
partitions' output back in position order and send it to the Viterbi neighbor as one valid/ready stream per layer,
24 soft bits per carrier, with a 32-bit TMCC parameter sideband.

The top level (``deint_top``) holds the eq_clk path, the two ping-pong SRAMs, the scheduler, distributor, merges
and register file. The partition (``deint_part``, instances ``u_part0`` to ``u_part3``) is hardened once and placed
four times. The block has 18 SRAMs and about 76,000 placed cells. As built, the partition synthesizes to 12,412
cells with 2,468 registers (signoff-part-1), and the top places about 19,000 instances of its own (rob-r01). Run
names such as be-r17 refer to the run records.

The ports, registers and the behaviour seen at them are given in the interface specification. The ISDB-T
transmission standard (ARIB STD-B31, Transmission system for digital terrestrial television broadcasting) is the
background for the function. Where its tables were not at hand we use stand-ins, listed under Open items.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - function
   * - ``deint_carrier_in``
     - eq_clk
     - order check at the port, carrier classification, quantization
   * - ``deint_tmcc_decoder``
     - eq_clk
     - differential demodulation, sync search, majority-logic decoding, applied set
   * - ``deint_freq_deinterleave``
     - eq_clk
     - layer position of each data cell, masked write into the ping-pong buffer
   * - ``deint_link_eq``, ``deint_link_core``
     - eq_clk, core_clk
     - link levels, buffer ownership, symbol-done record, TMCC report and configuration crossings
   * - ``deint_scheduler``
     - core_clk (ungated)
     - symbol order, tag check, parameter changes and clears, regional gate enables, ``tmcc_param``
   * - ``deint_distributor``
     - core_clk (top gate)
     - reads two cells a cycle from the ping-pong buffer, sends each to partition P mod 4 with credits
   * - ``deint_part``
     - core_clk (partition gate)
     - cell input, delay-line address, bank arbiter, four banks, reorder buffer, soft demapper, two soft outputs
   * - ``deint_merge`` (two)
     - core_clk (top gate)
     - one layer's soft bits from the four partitions in position order, output skid buffer
   * - ``deint_registers``, ``deint_register_port``
     - core_clk, reg_clk
     - register file and the four-phase register port

The eq_clk half is one module, ``deint_eq_path``, with a local clock gate on its datapath registers. Its enable is
any valid pipeline stage, a pending symbol-done or a TMCC decode in progress, so the end of a symbol is never left
in the pipeline when carriers stop. The synchronizers, link state, ``carrier_ready`` and the decoder's control stay
on the ungated clock.

The path from a ping-pong read to the bank write in the farthest partition takes seven core_clk cycles without
contention, as planned:

* cycle 0: the distributor issues the read on port B
* cycle 1: the SRAM output is registered beside the macro
* cycle 2: strip register
* cycle 3: partition input register (``cell_in``)
* cycle 4: delay-line address and cell slot
* cycle 5: bank read
* cycle 6: masked bank write of the new cell

Inside the partition, a cell that ``cell_in`` captures at edge E reads its bank at E+2 and writes it at E+3. The
delay-line address takes one stage, and a cell whose bank queue is empty bypasses the queue. Each bank has a queue
of four requests for contention. The first partition had four address stages and a queue stage, 11 cycles in all,
and two chains of 1,630 flops (part-r02). The rework (part-r03) brought both within the plan, and with one cell
offered every cycle ``cell_ready`` is low in at most 2.6% of cycles (partition 3).

On the top, the distributor decides each read one cycle ahead and keeps a queue of four cells for each partition,
which covers the three read stages and a stalled strip. The west partitions' soft outputs pass three register
slices to the merges and the east partitions' two. The read data of cycle 5 is registered beside the bank, passes
through the reorder buffer and the soft demapper, and leaves through the layer's ``soft_out`` stage.

Carrier input
-------------

A mode m in {1, 2, 3} has Ns = 108·2^(m-1) carriers and Nd = 96·2^(m-1) data carriers per segment. The
three-segment receiver sees segment 1 (lower), 0 (center) and 2 (upper), and one-segment reception sees segment 0.
A cell is 12 bits: I5 at [11:7] and Q5 at [6:2] (both signed) and the CSI class at [1:0]. The zero cell is all
zeros.

A symbol is every carrier of every received segment, all with one tag (``carrier_symbol``, +1 mod 256 per OFDM
symbol). In three-segment reception the carriers come as segment 1 (k = 0 to Ns-1), then segment 0, then segment 2.
In one-segment reception only segment 0 is sent. After the last carrier of a symbol, the expected carrier is the
first carrier of a new symbol (k = 0 of the first segment) with any tag. Mode and reception are those of the
configuration that eq applied at the symbol's start.

A carrier other than the expected one is an order error. The symbol in progress is abandoned and never reaches
core, and its TMCC bit is not used. Carriers are then consumed and discarded until one arrives that is the first
carrier of a symbol, which starts a new symbol. When the unexpected carrier is itself the first carrier of a symbol,
it starts the new symbol at once. An order error also drops TMCC frame lock.

eq takes no carrier in the cycle after a symbol's last carrier, so that a TMCC decode and the buffer hand-over are
in place before the next symbol starts. After the link enters RUN, eq also takes no carrier until core's
configuration has arrived, so that the first symbol never starts with a configuration from before the link went
down.

Carrier k of a segment, in a symbol with tag t, is classified as follows:

* scattered pilot if k mod 12 = 3·(t mod 4)
* TMCC if k = 49 + 108·j for some j in 0 to 2^(m-1)-1
* AC if k = 10 + 54·j for some j in 0 to 2^m-1
* data otherwise

TMCC and AC positions are 1 mod 3 and pilots 0 mod 3, so they never meet, and every segment has exactly Nd data
carriers in every symbol. The data index r of a data carrier is the number of data carriers before it in the same
segment and symbol.

A data carrier is quantized to I5 = sat(-16..15, (I + 16) >>> 5), an arithmetic shift of the 10-bit I computed
in 11 bits so that the sum cannot overflow. Q5 is formed the same way from Q, and the CSI class is
``carrier_csi[3:2]``.

Frequency deinterleaving
------------------------

A data cell of segment s with data index r gets a layer and a layer position P:

* q = (13·r + 7) mod Nd (derandomization)
* u = (q + s) mod Nd (intra-segment rotation)
* center segment (s = 0): P = u
* outer segments (s = 1, 2): g = s - 1 and c = 2·u + g (inter-segment interleave)

The arrangement follows from the applied set and from three_segment of the configuration that eq applied at the
symbol's start.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - arrangement
     - condition
     - layer A
     - layer B
   * - one-segment
     - three_segment = 0, A segments >= 1
     - center, P = u, length Nd
     - length 0
   * - split
     - three_segment = 1, partial = 1, A segments = 1, B segments = 2
     - center, P = u, length Nd
     - outer, P = c, length 2·Nd
   * - one layer
     - three_segment = 1, A segments = 3, B segments = 0 or 15
     - center P = u, outer P = Nd + c, length 3·Nd
     - length 0
   * - unsupported
     - any other set
     - symbols are consumed and not passed on
     -

TMCC is decoded in every arrangement. The partitions see a layer position as a time-interleaving slot and carrier
number. Layer A uses slot = P div Nd (0, 1 or 2) and layer B slot = 1 + (P div Nd). In both, i = P mod Nd.

The ping-pong buffer holds two cells per 32-bit word. Layer A position P goes to word P >> 1 and layer B to word
576 + (P >> 1). Even P is written to bits [11:0] (mask 0x0000_0FFF) and odd P to bits [27:16] (mask 0x0FFF_0000).
Bits 15:12 and 31:28 are written as zero.

TMCC decoding
-------------

Each TMCC carrier votes sign(I) XOR sign(I of the same carrier in the previous symbol), with sign =
``carrier_i[9]``. The symbol's TMCC bit is 1 when more than half of the received TMCC carriers vote 1 (1, 2 or 4 per
segment, in one or three segments). A tie gives 0. The first symbol after an eq reset or an order error has no
previous symbol. Its bit is taken as 0, and lock is not possible until 17 bits have been collected since then.

A frame has 204 symbols with bit B_n at position n: B0 reference, B1 to B16 sync word, B17 to B19 segment type,
B20 to B121 information (102 bits) and B122 to B203 parity (82 bits). The sync words are w0 = 0011010111101110 and
w1 = 1100101000010001, B1 first.

Lock follows these rules:

* Out of lock, when the last 16 bits (B1 first, newest last) equal w0 or w1, the symbol just received is at frame
  position 16 and lock is taken.
* In lock, the last 16 bits must equal w0 or w1 at position 16. A mismatch marks the frame failed.
* Two successive mismatches drop lock. A tag gap or an order error drops lock at once.

At position 203 of a frame with a good sync word, the 184 bits B20 to B203 are decoded. ``carrier_ready`` is low
while the decoder runs, and the next symbol after position 203 already uses the resulting applied set. The decoder
settles four code positions a cycle and checks the corrected word in 16 steps, so the stall is 65 or 66 eq_clk
cycles.

The code is a stand-in for the standard's shortened (273,191) difference-set cyclic code. Its 273 parity checks
are the cyclic shifts of the perfect difference set
D = {39, 59, 78, 83, 89, 91, 118, 125, 156, 166, 178, 181, 182, 199, 227, 236, 250}, which is the Singer set
{i mod 273 : Tr(alpha^i) = 0} with the trace from GF(4096) to GF(16) and alpha a root of
x^12 + x^6 + x^4 + x + 1. The code has dimension 191 and 82 parity bits. It is shortened to 184 bits by taking
positions 184 to 272 as zero. Bit B(20+u) sits at code position 183-u, so information occupies positions 183 to 82
and parity 81 to 0. Check line s is the XOR over d in D of bit (d + s) mod 273.

Decoding is one-step majority logic, with every position decided from the received word. For a position j of 82 to
183 the 17 lines through it are s = (j - e) mod 273 for e in D, and bit j is flipped when 9 or more of their check
sums are 1. Parity positions 0 to 81 are decided the same way. The frame is clean when the corrected 184 bits
satisfy all 273 checks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field (multi-bit fields MSB first)
   * - B20-B21
     - system identification
   * - B22-B25
     - countdown, B22 is the MSB
   * - B26
     - alarm
   * - B27
     - current set: partial reception
   * - B28-B40
     - current set, layer A: modulation (3), code rate (3), interleave (3), segments (4)
   * - B41-B53
     - current set, layer B, same order
   * - B54-B66
     - current set, layer C (ignored)
   * - B67-B106
     - next set, same layout as B27-B66
   * - B107-B121
     - not used

Inside the block a set is 27 bits, {partial, A[12:0], B[12:0]}, each layer as {modulation[2:0], code_rate[2:0],
interleave[2:0], segments[3:0]}. Modulation codes are 0 DQPSK, 1 QPSK, 2 16QAM and 3 64QAM. Codes 4 to 7 are unused.
The interleave code gives the length I = 0 for code 0 and I = 2^(code-1)·2^(3-m) otherwise, that is 0, 4, 8, 16 in
mode 1, 0, 2, 4, 8 in mode 2 and 0, 1, 2, 4 in mode 3. Codes 4 to 7 are unused and make the layer unsupported.

The applied set S is invalid after an eq reset. On a clean frame with current set C and countdown cd:

1. if cd = 0, S takes the next set of this frame
2. else if C differs from S and the frame immediately before was clean with the same current set C, S takes C
3. else S is unchanged

A failed frame or a loss of lock between two clean ones breaks the agreement. A changed S applies from the next
symbol that eq starts after this frame's position 203. The held flag is set by a failed frame (bad sync word or not
clean) or a loss of lock, and cleared by a clean frame.

Besides an order error, three events restart the decoder: a symbol abandoned by a link restart, a tag gap seen at
a symbol start, and a change of mode or reception applied at a symbol start. Each drops lock, sets the held flag if
the decoder was locked, and leaves the next symbol without a previous-symbol reference, so its bit is 0 and 17 bits
are needed before lock.

With ``CONTROL.override`` = 1 every new symbol uses the override set from the registers instead of S. The decoder
keeps running and reporting.

Symbol hand-over
----------------

Two 2P 1024x32 buffers carry symbols from eq_clk (port A, write) to core_clk (port B, read). The link between the
halves is a pair of levels, ``eq_up`` and ``core_up``, each synchronized by two flops that reset to 1, so each side
assumes the other is up until it sees otherwise.

The eq side has three states:

* DOWN (after eq reset, ``eq_up`` = 0): waits until ``core_up`` is seen 0, then goes to DOWN_SEEN.
* DOWN_SEEN (``eq_up`` = 0): waits until ``core_up`` is seen 1, then frees both buffers, selects buffer 0 as the
  next one, sets the done toggle and release references to 0 and enters RUN.
* RUN (``eq_up`` = 1): when ``core_up`` is seen 0, abandons any symbol in progress and returns to DOWN_SEEN.

The core side has three states:

* DOWN (after core reset, ``core_up`` = 0): clears all banks, and waits until ``eq_up`` is seen 0 and the clear is
  done.
* UP_WAIT (``core_up`` = 1): no symbol is pending. When ``eq_up`` is seen 1 on two core_clk edges in a row it
  enters RUN and sends the configuration. When ``eq_up`` has not risen within 4,096 core_clk cycles it returns to
  DOWN and clears the banks again.
* RUN: when ``eq_up`` is seen 0, returns to DOWN at once, stops reading and drops pending symbols. The clear of all
  banks starts once the partitions and merges have drained.

Core holds both release toggles at 0 while it is in DOWN (after a core reset, a loss of ``eq_up`` or a time-out),
while eq is not in RUN and ignores them. A core reset itself does not move them. The time-out covers an eq reset that strikes while core waits in UP_WAIT: eq then
waits for ``core_up`` low and core for ``eq_up`` high, and without it neither would move. RUN needs two samples of
``eq_up`` because eq sets its done toggle to 0 on the edge that raises ``eq_up``, and the two synchronizers may
resolve that edge one cycle apart. Core takes the synchronized done level as its reference on entering RUN, so it
queues only edges made in RUN.

In RUN, eq writes a symbol into the next buffer only when that buffer is free. If it is not free when a symbol's
first carrier arrives, ``carrier_ready`` stays low until it is released. When a symbol is complete and is passed
on, eq writes the symbol-done record (buffer, tag, mode, three_segment, applied set, arrangement and the held flag)
into a holding register and toggles ``done_toggle`` at least one eq_clk cycle later. The held flag is the one that
``tmcc_param[29]`` shows (interface specification, TMCC parameter sideband). Core owns that buffer from then on,
and the next symbol goes to the other buffer. Core takes each toggle edge as a new symbol, captures the record and
queues it (at most two pending). After it has read every word of the symbol it toggles ``release_toggle[buffer]``,
and eq marks the buffer free when it sees the change.

``carrier_ready`` is low while eq is in reset, while eq is not in RUN or waits for core's configuration, while the
next buffer is not free at a symbol start, in the cycle after a symbol's last carrier, and during the TMCC decode.
It never depends on ``carrier_valid``. Carriers are still accepted, for TMCC, when symbols are not passed on
(no valid applied set, or an unsupported arrangement).

Two more records cross with a toggle and a holding register:

* TMCC report, eq to core: {applied set (27), set valid, locked, held, countdown (4) of the last clean frame}, sent
  after every frame decode, sync word mismatch or change of lock and on entering RUN.
* Configuration, core to eq: {mode (2), three_segment, override, override set (27)}, sent on every write to
  CONTROL or OVERRIDE_* and on entering RUN. eq applies it at the next symbol start.

The hand-over was model-checked before its RTL was written (the link protocol model, its notes beside the model),
and again after the done toggle, its record and the release toggles lost their resets (model-r01). The model led to
the UP_WAIT time-out and to the release toggles returning to 0 on the way down, which the RTL has. Four more of its
points are held by timing in the RTL rather than by a field or state of their own:

* eq frees a buffer on any release change. A change that only returns a toggle to 0 is made while core is in DOWN,
  at the earliest one cycle after core drops ``core_up``, so eq leaves RUN within a cycle of seeing it, and the link
  start frees both buffers anyway. Core then stays in DOWN for the 2,048-cycle clear.
* ``done_info`` has no valid flag. The done toggle is set to 0 on the edge that raises ``eq_up``, and core adopts
  the done level on entering RUN, after two samples of ``eq_up``, by which time the done synchronizer shows that
  0. A stale level is therefore never taken as a symbol.
* A done edge that reaches core in UP_WAIT is not kept. eq cannot finish a symbol in the few cycles between raising
  ``eq_up`` and core's entry to RUN, since the shortest symbol takes 108 eq_clk cycles and eq waits for the
  configuration first.
* ``done_info`` stays stable until core has captured it. eq writes the next record at least one symbol later.

A reset of one side never changes what the other side may be capturing. The holding registers of the crossings
(``done_info``, the TMCC report, the configuration record, core's read data and the front end's request fields)
have no reset, so a reset leaves the last record in place. The done toggle and the release toggles have no reset
either. The done toggle keeps its level through an eq reset and returns to 0 on the edge that enters RUN, and the
release toggles return to 0 in DOWN. A TMCC or configuration toggle that its reset returns to 0 makes the receiver
take the same record again. The front end takes core's acknowledge only while its own view of the core reset, a
``deint_reset_sync`` of ``core_rst_n`` on reg_clk that asserts with it, is released, so an acknowledge that a core
reset cuts short is never taken, and core performs the request again after the reset.

Configuration sends are spaced by nine core_clk cycles. Each toggle level and its record then stand for eight
cycles (91 ns), longer than the four eq_clk edges (62 ns) that eq needs to capture them. A write or the entry to
RUN during the spacing is sent at its end with the registers as they are then. Core acknowledges a configuration
write only once the send that carries it is loaded, so a write that the spacing defers waits up to nine core_clk
cycles for its acknowledge (interface specification, Transfer rules). eq then holds the record at most 85 ns after
core's acknowledge (two core_clk cycles to the toggle and four eq_clk edges), and ``ctl_ack`` rises at least two
reg_clk cycles (100 ns) after it. TMCC reports are spaced by eight
eq_clk cycles (123 ns) in the same way, and the done and release toggles move at most once a symbol.

Symbol processing
-----------------

The scheduler processes pending symbols in order. Every parameter comes from the symbol's own record, never from
the registers. For each symbol it does the following.

1. Tag check. If the tag is not the previous processed symbol's tag + 1 mod 256, all banks are cleared and ERRORS
   counts a tag gap. The first symbol after the link comes up is not checked.
2. Parameter changes, against the last processed symbol:

   * mode, three_segment or arrangement changed: clear all banks and reset both modulation queues
   * otherwise, a layer's interleave code changed: clear that layer's slots and reset its modulation queue
   * otherwise, a layer's modulation or code rate changed: push {modulation, code rate, apply_at = n + 95·I} into
     that layer's queue

3. Unsupported check. A layer that has cells in the symbol's arrangement is unsupported when its interleave code is
   above 3, or when it uses slot 1 or 2 and its interleave code is above 2. A layer without cells (layer B in
   one-layer and one-segment reception) is never flagged. An unsupported layer is blocked: its cells make no bank access and its soft bits
   are zero. A layer that goes from unsupported to supported counts as an interleave change, so its slots are
   cleared. A modulation code above 3 gives zero soft bits but does not make the layer unsupported.
4. Run. The scheduler opens the five regional gates, runs any clear, presents ``cfg_*`` to the partitions, updates
   ``tmcc_param`` with a ``tmcc_valid`` pulse, starts the distributor and waits until the partitions and merges
   have drained every cell of the symbol. It toggles the release after the last word is read and closes the gates
   when all has drained.

Layer A uses slot 0 in the split and one-segment arrangements and slots 0, 1 and 2 in the one-layer arrangement.
Layer B uses slots 1 and 2 in the split arrangement.

Each layer has a modulation queue of depth 2. When it is full, a new entry overwrites the newer entry. n counts
processed symbols. The effective modulation and code rate of a layer for symbol n are those of the newest entry
with apply_at <= n. Entries at or before n are retired into the current value. With I = 0 or an unused interleave
code, a change applies at once. Resetting a queue empties it and makes the symbol's own modulation and code rate
current at once. A tag-gap clear does not touch the queues.

The delay of 95·I symbols matches the deinterleaver. Every carrier leaves the deinterleaver 95·I symbols after it
was mapped at the transmitter, whatever its own delay line, so a modulation change reaches the output exactly that
many symbols after it is signalled.

Time deinterleaving
-------------------

Carrier i (0 to Nd-1) of slot s in a layer of length I has m = (5·i) mod 96 and a delay of d = I·(95 - m) symbols.
The symbol-to-symbol rule seen at the partition output is:

* carrier (s, i) of symbol n outputs the cell that the same carrier received d symbols earlier, counted in symbols
  processed since the slot's last clear
* when fewer than d symbols have passed since that clear, it outputs the zero cell
* with d = 0 the cell bypasses the banks and leaves unchanged

A zero cell has CSI class 0, so it demaps to zero soft bits until the line has refilled.

Each delay line is a circular buffer packed five cells to a bank word along time, W(i) = ceil(d/5) words. Line
base(i) is the sum of W(i') over this partition's carriers i' < i with i' = i (mod 4). Carriers with the same m
share one pointer, pointer group (s, m >> 2), whose pointer p counts 0 to d-1. A cell reads word
regionbase(s) + base(i) + (p div 5), outputs the cell at slot p mod 5 of that word and writes the new cell into the
same slot with the bit mask. A group's pointer advances (p + 1, wrapping to 0 after d-1) after the group's last
carrier in the symbol, which is the one with i >= Nd - 96. A blocked layer makes no bank access and no pointer
change.

A clear writes zero to every word of the selected slots' regions and resets their pointers to 0. All four banks
clear at once, so the whole space takes 2,048 cycles (slot 0 alone 1,024, slot 1 or 2 alone 512).
``cell_ready`` is low while a partition clears.

Soft demapping
--------------

For a cell (I5, Q5, CSI class w) of a QPSK, 16QAM or 64QAM layer:

* s0 = 2·I5 and s1 = 2·Q5
* 16QAM and 64QAM: s2 = 2·\|I5\| - 10 and s3 = 2·\|Q5\| - 10
* 64QAM: s4 = \|2·\|I5\| - 10\| - 5 and s5 = \|2·\|Q5\| - 10\| - 5

Each soft value is soft_n = sat(-8..7, (s_n·w) >>> 2) in 4-bit two's complement, where positive means the code bit
is more likely 0. The 24-bit output holds soft_n at bits [4n+3:4n]. Unused bits (n >= 2 for QPSK, n >= 4 for
16QAM) are 0, and so is every bit of a DQPSK layer, of a modulation code above 3 and of a blocked layer.

Output streams
--------------

Each layer is its own valid/ready stream with one transfer per carrier of the layer and symbol, in position order
P = 0, 1, 2 and so on. The start flag is 1 on the transfer of P = 0. A symbol whose layer length is 0 makes no
transfers on that layer. The consumer may hold either ready low for any time, and the other layer still completes
its current symbol. Neither layer starts symbol n+1 before both have completed symbol n. The port rules and the
``tmcc_param`` fields are in the interface specification.

Inside a partition the reorder buffer has ROB_DEPTH entries (``deint_pkg``, legal 16 to 64, even), ROB_DEPTH/2 for
each layer. ROB_DEPTH is 18. At 32 the block placed about 84,300 cells, and each entry costs about 150 placed cells,
so 18 comes nearest the planned 76,000. The testbench measured the same latencies at 16, 18 and 32 (rob-r01), so no
latency cost of the smaller buffer has been seen. The distributor holds a credit counter for each partition and layer, starting at
ROB_DEPTH/2 and returned on each ``soft_a`` or ``soft_b`` transfer. It never sends a cell without a credit and goes
on with the other layer when one has none, so a held layer never blocks the other. The layers are read from the
ping-pong buffer alternately in proportion to their lengths. The exact interleave of the two layers is free, as
long as each layer goes in position order.

Memories and bank address map
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 20 20

   * - use
     - macro
     - count
     - clocks
     - organization
   * - ping-pong buffer
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 2
     - A eq_clk write, B core_clk read
     - two cells a word, 576 words for layer A
   * - delay-line bank
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 16
     - core_clk
     - five cells a word, 4 spare bits

Every macro sits behind a wrapper (``deint_sram_pingpong``, ``deint_sram_bank``) whose output register takes the
SRAM output with no logic in between. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST inputs are tied off and the
memory enable is forced off while ``scan_en`` is high.

A partition sees its four banks as one space of 8,192 words of 64 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - map
   * - word address A[12:0]
     - bank A[1:0], bank word A[12:2]
   * - cells in a word
     - [11:0], [23:12], [35:24], [47:36], [59:48], bits 63:60 written 0
   * - slot 0 (center)
     - words 0 to 4095
   * - slot 1
     - words 4096 to 6143
   * - slot 2
     - words 6144 to 8191
   * - ping-pong layer A
     - words 0 to 575
   * - ping-pong layer B
     - words 576 to 959

Consecutive words of a delay line fall in consecutive banks, so every line is spread over all four banks and their
fill stays balanced. Each slot has a fixed region sized for its largest supported interleave length, so a change
on one layer never moves the other layer's lines.

Bank capacity
-------------

The table below is generated by ``doc/capacity.py``. It counts, for every mode and partition, the cells and the
words of each slot at the largest supported length (interleave code 3 in slot 0, code 2 in slots 1 and 2, column I
as slot 0 / slots 1 and 2), the fill of the 8,192 words, the pointers and the longest delay line.

====  =========  ====  ============  ============  ============  ============  ============  ============  =====  ========  ========  =========
mode  partition     I  slot 0 cells  slot 0 words  slot 1 cells  slot 1 words  slot 2 cells  slot 2 words  words  of 8,192  pointers  longest d
====  =========  ====  ============  ============  ============  ============  ============  ============  =====  ========  ========  =========
   1          0  16/8        18,816         3,773         9,408         1,891         9,408         1,891  7,555     92.2%        72       1520
   1          1  16/8        18,432         3,696         9,216         1,853         9,216         1,853  7,402     90.4%        72       1504
   1          2  16/8        18,048         3,619         9,024         1,814         9,024         1,814  7,247     88.5%        72       1488
   1          3  16/8        17,664         3,542         8,832         1,776         8,832         1,776  7,094     86.6%        72       1472
   2          0   8/4        18,816         3,782         9,408         1,900         9,408         1,900  7,582     92.6%        72        760
   2          1   8/4        18,432         3,706         9,216         1,862         9,216         1,862  7,430     90.7%        72        752
   2          2   8/4        18,048         3,628         9,024         1,824         9,024         1,824  7,276     88.8%        72        744
   2          3   8/4        17,664         3,552         8,832         1,786         8,832         1,786  7,124     87.0%        72        736
   3          0   4/2        18,816         3,800         9,408         1,920         9,408         1,920  7,640     93.3%        72        380
   3          1   4/2        18,432         3,724         9,216         1,880         9,216         1,880  7,484     91.4%        72        376
   3          2   4/2        18,048         3,648         9,024         1,844         9,024         1,844  7,336     89.6%        72        372
   3          3   4/2        17,664         3,572         8,832         1,804         8,832         1,804  7,180     87.6%        72        368
====  =========  ====  ============  ============  ============  ============  ============  ============  =====  ========  ========  =========

Partition 0 is the fullest, with 37,632 cells in every mode and at most 7,640 of its 8,192 words (mode 3). Slot 0
needs at most 3,800 of its 4,096 words and slots 1 and 2 at most 1,920 of 2,048. The cell count is the same in
every mode because the number of carriers doubles when I halves. The word count differs slightly because each line
is rounded up to whole words.

The pointer count is 72 in every mode. Partition k holds the carriers with i = k (mod 4). Since 96 is a multiple
of 4, m = 5·i mod 96 is also k mod 4, so the partition sees 24 values of m in each slot and 24 groups m >> 2. Three
slots give 72 pointers. The mode only changes how many carriers share a pointer (1, 2 and 4 in modes 1, 2 and 3).
The longest line, 1,520 symbols in mode 1, needs an 11-bit pointer.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 44

   * - clock
     - frequency
     - enters
     - drives
   * - core_clk
     - 87.5 MHz (11.428 ns)
     - south-west corner
     - top core logic and all partitions, through five regional gates
   * - eq_clk
     - 65.016 MHz (15.38 ns)
     - west edge, beside the carrier pins
     - carrier input, TMCC, frequency deinterleaver, ping-pong port A
   * - reg_clk
     - 20 MHz (50 ns)
     - north edge, with the register port
     - register port front end
   * - scan_clk
     - 25 MHz (40 ns)
     - south-west corner
     - every register in shift mode

The three functional clocks are asynchronous to each other. A scan clock mux (``deint_clock_mux``) at the root of
each functional clock selects ``scan_clk`` when ``scan_mode`` is high. The block has two modes, ``func`` and
``shift``.

eq_clk feeds a compact region just west of the ping-pong write ports, with at most 2.7 ns of insertion and 0.5 ns
of skew.

Regional gates and trunk
------------------------

The block is busy for a few percent of each symbol. Five regional gates (``deint_clock_gate``, sg13g2_slgcp_1 with
its test enable on ``scan_en``) stop core_clk elsewhere between symbols: ``u_gate_part0`` to ``u_gate_part3`` at
the clock pin of each partition and ``u_gate_top`` for the top's datapath. The rest of the scheduler (the symbol
record, the history, the modulation queues, the symbol counter, the partition configuration and the TMCC sideband,
about 360 flops) changes only outside its idle step, so a local gate ``u_scheduler.u_gate_record`` stops it between
symbols. Its enable is any step other than idle, or reset. From release 1.3, three more local gates stop registers
of the link and the register file that load only on an event (Power). The scheduler's sequence, status and
gate-enable flops, the synchronizers, the link states and toggles, the register handshake and write strobes stay
on the ungated clock.

core_clk enters at the south-west corner. The trunk runs east along the south channel to the 40 um channel between
the two south partitions, then north to a tap at the center of the strip. From the tap an H of equal branches
reaches the four partition gates, and a branch of matched delay reaches the top gate. The five gate arrivals must
lie within 0.3 ns of each other.

The insertion budget at the slow corner is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - delay
   * - trunk, corner to gate (about 6.9 mm of buffered route)
     - about 1.5 ns
   * - regional gate
     - about 0.2 ns
   * - tree inside a partition
     - about 2.0 ns
   * - insertion
     - about 3.7 ns, limit 5.1 ns

The top's gated and ungated trees are built to the same leaf latency as the partitions. SRAM clock pins are
balanced with their registers to within 0.1 ns. Skew is the spread of clock arrival over every register and SRAM
clock pin at the slow corner, and OCV is charged to slack. Two leaves in different partitions share only the trunk
up to the tap, so about 2.8 ns of each path is not common, and 5% early and late derate on it costs about 0.28 ns.
We therefore aim for a spread near 0.3 ns so that spread and OCV together stay within the 0.6 ns skew limit. Skew,
insertion and gate arrivals are measured by our own script on flat timing, because the sign-off tool counts one
level's registers only.

As built from be-r09 to release 1.2, the trunk is sg13g2_buf_16 every 550 um. sg13g2_buf_8 every 350 um took
0.42 ns/mm and left the top's leaves at 4.96 ns (be-r08), before the trees were shortened. From release 1.3 the
trunk, the H and the chains to the local gates are sg13g2_buf_8 every 550 um, and the trees use buffers up to
sg13g2_buf_8 (Power). The chain from the eq_clk mux to its gate stays on sg13g2_buf_16, because eq_clk has little
insertion to spare. The H arms are of equal length and end at junctions at mid-strip height
across from the partition clock pins, and the third arm is folded beside the tap for ``u_gate_top`` and the ungated
root. The trunk reaches the gates at about 2.2 ns (about 2.5 ns from release 1.3), later than planned, and the trees
are shorter to match:

* Delay stages at the roots of the ungated trees, and between each partition gate and its pin (the same number for
  all four), bring each group's mean arrival to that of the gated datapath tree. The roots match that tree in delay,
  not in stage count. Partition registers count at the pin plus
  0.90 ns. The stages between gate and pin are sg13g2_buf_4, stopped with the gate. From release 1.3 the stages
  ahead of the always-running roots are delay cells (sg13g2_dlygate4sd1_1), which give one buffer's delay
  several times over for less switched charge.
* Each local gate of core_clk hangs on a buffer chain of its own from the top arm's junction, beside the ungated
  root, and its tree is brought to the gated datapath tree in the same way. On a leaf of the ungated tree the
  scheduler's gate put its registers 0.7 ns late (be-r19). The local gate of eq_clk hangs at the end of the eq_clk
  chain beside the eq_clk gate, and its tree is brought to that gate's tree.
* Each SRAM clock pin hangs on a copy of the leaf buffer of the nearest register of its own clock and gating level,
  on that register's parent net. The ping-pong buffers' read ports stay behind the top datapath gate, and their
  write ports on the ungated eq_clk branch, as in the RTL.
* In shift mode, delay stages (sg13g2_dlygate4sd3_1) ahead of the scan inputs of the eq_clk and reg_clk muxes bring
  those domains to the core_clk arrival, balanced on the extracted wires. The flow counts them again on each
  layout's own wires after detailed routing, so a later trunk (release 1.3) gets more of them.

The routed arrival report (``make clock-report``, kept in ``runs/excerpts/clock_report.txt``) times both levels
flat, with sign-off's netlists and parasitics of the final layouts, at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 46 22 16 16

   * - figure (current layout)
     - measured
     - limit
     - run
   * - core_clk insertion, latest sink
     - 4.735 ns
     - 5.1 ns
     - steps15
   * - core_clk skew over top, partitions and SRAMs (12,142 sinks)
     - 0.300 ns (4.210 to 4.509 ns)
     - 0.6 ns
     - steps15
   * - top registers, each partition's registers
     - 4.286 to 4.509 ns; 4.210 to 4.370 ns
     - -
     - steps15
   * - arrival at the five gates
     - 2.540 to 2.611 ns, spread 0.071 ns
     - 0.3 ns
     - steps15
   * - SRAM clock pin against its registers
     - 0.046 ns (``u_pingpong0``)
     - 0.1 ns
     - steps15
   * - eq_clk insertion and skew (878 sinks)
     - 2.321 ns, 0.228 ns
     - 2.7 ns, 0.5 ns
     - steps15
   * - reg_clk insertion and skew (48 sinks)
     - 1.502 ns, 0.021 ns
     - -
     - steps15
   * - worst regional gate enable, from its scheduler flop
     - 8.213 ns (``u_gate_part2``), the others up to 8.506 ns
     - 0 ns
     - steps15
   * - local gate enables, eq_clk gate enable
     - 4.491 ns (``u_link_core.u_gate_data``) to 11.817 ns; 4.210 ns from ``carrier_valid``
     - 0 ns
     - steps15

Release-3's figures, before release 1.3's trunk, trees and local gates, were 4.288 ns of insertion, 0.169 ns of skew
over 12,132 sinks, gates at 2.222 to 2.252 ns and eq_clk at 2.143 ns and 0.114 ns. Release 1.3's were 4.654 ns and
0.239 ns over 12,136 sinks, gates at 2.518 to 2.591 ns and eq_clk at 2.569 ns and 0.283 ns (steps13, commit 68fe967,
the same in release-7). steps15 is the project's steps on so15-top's and so15-part's views (commit f922e03). The
top's own registers spread from 4.286 to 4.509 ns, which sets the skew of 0.300 ns, within its limit.

Each gate enable comes from its own scheduler flop, placed beside the gate. Synthesis stores each enable flop, which
resets to 1, as its complement with an inverter before the gate, so one inverter stands after the flop, against
the plan. The flop launches at leaf latency (about 4.3 ns) into a gate that the trunk reaches at about 2.5 ns, so
the enable path loses about 1.8 ns of its cycle (2.2 ns in the plan). With a wire under 100 um it keeps over 8.2 ns
of slack (steps15). Hold on this path is safe because launch is later than capture.

Power
-----

The block is busy for a few percent of each symbol, so its average power is mostly idle power: the standard
cells' power with every regional gate closed and no carriers. The requirement bounds idle at 15% of full load.
Release 1.3 also bounds the block's standard-cell idle power at 2.0 mW (aim 1.5 mW), with full load no higher than
release 1.2's 28.51 mW. Every figure is at the slow corner over the workload run's own full-load and idle windows
(``make power-signoff``), with the partition counted where it stands in the top's run.

In release 1.2 the partitions drew 0.018 mW each at idle, their leakage, and the top's standard cells drew
2.83 mW (release-6). Most of the top's idle power went to clocks that never stop. The table breaks down the sign-off
power runs of both windows on the top with ERRORS bit 8 in its RTL (power-r05), which draws 2.80 mW at idle:

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - group, top, slow corner
     - cells
     - idle mW
     - full load mW
   * - core_clk trunk, mux to tap (sg13g2_buf_16)
     - 9
     - 0.166
     - 0.166
   * - core_clk H arms (sg13g2_buf_16)
     - 12
     - 0.216
     - 0.216
   * - ungated root buffer and its delay stages
     - 6
     - 0.031
     - 0.031
   * - ungated core_clk tree
     - 67
     - 0.795
     - 0.794
   * - ungated core_clk flops: link, register file, scheduler, reset
     - 179, 54, 47, 2
     - 0.542, 0.163, 0.142, 0.006
     - 0.535, 0.163, 0.132, 0.006
   * - scheduler's local gate, its chain and delay stages
     - 2
     - 0.012
     - 0.013
   * - eq_clk chain to its gate, ungated root and delay stages
     - 6
     - 0.057
     - 0.057
   * - ungated eq_clk tree and flops
     - 35, 126
     - 0.227, 0.282
     - 0.227, 0.278
   * - reg_clk tree and flops
     - 13, 46
     - 0.042, 0.032
     - 0.042, 0.032
   * - gated trees and flops, other logic, muxes, gates
     -
     - 0.047
     - 7.334
   * - ping-pong SRAMs (not standard cells)
     - 2
     - 0.000
     - 1.312
   * - leakage
     -
     - 0.042
     - 0.042

Release 1.3 recovers idle power with the function at the ports and registers unchanged:

* Local gates stop registers that load only on an event. A register moves behind a local gate only where every
  condition under which it loads lies inside the gate's enable, and it keeps its own load condition in the RTL, so
  that it takes exactly the values that it took before. Each gate is a ``deint_clock_gate`` with its test enable on
  ``scan_en``, open during reset through a flop that resets to 1, as the scheduler's gate is.
* The trunk, the H and the local chains use sg13g2_buf_8 every 550 um, which halves the buffers' own power and
  adds about 0.3 ns at the gates (power-r06). The insertion limit of 5.1 ns had about 0.8 ns to spare.
* The trees use buffers up to sg13g2_buf_8, so the ungated trees, whose sinks lie far apart, take no sg13g2_buf_16
  (power-r07).
* The delay stages ahead of the always-running roots are delay cells, one of which replaces several buffers.
* The eq_clk chain to its gate stays, on sg13g2_buf_16: about 1.2 mm from the eq_clk pin, 0.03 to 0.05 mW. The
  eq_clk gate's enable must see every carrier, so the chain can't stop, and on sg13g2_buf_8 it left eq_clk's latest
  sink 17 ps inside its 2.7 ns limit (so13-top-a).

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - local gate
     - clock
     - registers
     - enable
   * - ``u_link_core.u_gate_data``
     - core_clk
     - symbol queue (84), TMCC report copy and its toggle reference (35), configuration record (31), UP_WAIT
       counter (12)
     - a queue push or pop, a new TMCC toggle, a configuration send, UP_WAIT, a nonzero counter, or reset
   * - ``u_registers.u_gate_access``
     - core_clk
     - writable registers (31), read data (16)
     - an access (synchronized request high, acknowledge low), or reset
   * - ``u_eq_path.u_link_eq.u_gate_hold``
     - eq_clk
     - configuration copy (31), TMCC report holding register (34)
     - a configuration arrival, a report load, or reset

The counter counts only in UP_WAIT and is loaded with 0 in every other state, so outside UP_WAIT with a zero count
its clock may stop. The synchronizer flops must sample every edge and stay ungated, and so do the link states,
the toggles and their pending flags, the acknowledge, the write strobes, the two flops of ERRORS[8], which compare
the lock flag with its value one cycle earlier, and the scheduler's own flops. The scheduler's tag-gap counter
(8 flops, 0.024 mW) stays ungated. Behind a gate of its own it would save about 0.01 mW, and behind the
scheduler's gate only with the ERRORS write strobe added to that gate's enable, a change to the scheduler that we
did not judge worth the saving.

With these changes the top's standard cells draw 1.37 mW at idle and 8.60 mW at full load on the flow's final
layout (power-r09, the ping-pong SRAMs' 1.31 mW taken out), so the block's standard cells would draw about 1.44 mW at
idle and 27.05 mW at full load. With eq_clk's chain back on sg13g2_buf_16 (power-r11), ``make power-signoff`` on
sign-off's views gives 1.467 mW at idle and 27.10 mW at full load, 5.41% (pw13, commit 68fe967). The block after
release 1.3, without the carrier port's input buffer, draws 1.423 mW at idle and 26.77 mW at full load, 5.32%
(pw15, commit f922e03). The before-and-after figures by group are in runs/power_idle.rst.

Resets
------

``core_rst_n``, ``eq_rst_n`` and ``reg_rst_n`` are asynchronous and active low, one for each domain. Each goes
through a ``deint_reset_sync`` on its muxed clock, so it asserts at once and releases synchronously. The core reset
synchronizer sits at the center and its output is buffered to the partitions' ``core_rst_n`` pins. Recovery and
removal are timed as normal paths. In shift mode ``scan_mode`` holds every reset inactive.

Every control register has an asynchronous reset, except the done toggle and the two release toggles, which the
link protocol sets before the other side uses them (section Symbol hand-over). Pure datapath storage (SRAM data
registers, FIFO storage, the holding registers of the crossings) may go without one. What a reset of one domain alone does at the ports is given in the interface specification, section
Resets.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - crossing
     - direction
     - scheme
   * - ``eq_up``
     - eq to core
     - level, two flops resetting to 1 (``deint_sync_set``)
   * - ``core_up``
     - core to eq
     - level, two flops resetting to 1 (``deint_sync_set``)
   * - ``done_toggle`` and symbol-done record
     - eq to core
     - toggle through ``deint_sync``, record held from two eq_clk cycles before the toggle until the next toggle
   * - ``release_toggle[1:0]``
     - core to eq
     - one toggle for each buffer, each through ``deint_sync``
   * - ping-pong buffer contents
     - eq to core
     - written before the done toggle, read only after core has seen it, never rewritten before the release
   * - ``tmcc_toggle`` and TMCC report
     - eq to core
     - toggle through ``deint_sync`` with a holding register
   * - ``config_toggle`` and configuration
     - core to eq
     - toggle through ``deint_sync`` with a holding register, sends spaced by nine core_clk cycles
   * - register request and its fields
     - reg to core
     - four-phase request through ``deint_sync``, write, address and data held by the front end until the
       acknowledge
   * - register acknowledge and read data
     - core to reg
     - acknowledge through ``deint_sync_set``, taken only while the front end's ``deint_reset_sync`` of
       ``core_rst_n`` is released, read data held by core until the request drops
   * - ``core_rst_n``, ``eq_rst_n``, ``reg_rst_n``
     - into each domain
     - ``deint_reset_sync``, and ``core_rst_n`` a second time on reg_clk for the front end

Every crossing path is bounded with a maximum delay that ignores clock latency and is excluded from hold checks,
each with its written reason in the constraints. We use no clock groups.

Scan
----

The block has 12 chains: two in each partition (8) and four at the top. Every chain stays inside one functional
clock domain, so no lockup latch is needed, and every chain holds fewer than 1,500 flops. The top's four chains are
shared out by flop count between core_clk, eq_clk and reg_clk. No chain ends on the first stage of a synchronizer
or on a flop without a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - chains
     - clock
     - flops at ROB_DEPTH 18 (chains-r01)
     - flops at ROB_DEPTH 32 (scan-r01)
   * - ``scan_in[7:0]``, two in each partition
     - core_clk
     - 1,234 each
     - 1,325 each
   * - ``scan_in[9:8]``, top
     - core_clk
     - 1,121 and 1,120
     - 1,125 and 1,124
   * - ``scan_in[10]``, top
     - eq_clk
     - 952
     - 952
   * - ``scan_in[11]``, top
     - reg_clk
     - 46
     - 46

Each chain ends on a flop with a reset, so every scan output is known from reset on. The shift simulation through
every chain passed at ROB_DEPTH 32 (scan-r01), and passes at ROB_DEPTH 18 on the routed netlists of both levels
(release-2, and release-3 on the filled layouts).

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every register runs on ``scan_clk`` through the muxes, the
regional and local gates are open through their test enables, and the resets are held inactive. The scan ports
stand in the RTL with ``scan_out`` tied to 0. The flow swaps the flops for scan flops after the floorplan and
stitches the chains by location after a first global placement. ``scan_en`` gets a buffer tree.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late functional change can be made in the metal layers
alone. A group is sized for a change such as ERRORS bit 8 (release 1.2), which needs two flops with reset and
five gates: two ``sg13g2_dfrbp_1`` flops, one each of ``nand2``, ``nor2``, ``and2``, ``or2``, ``inv``, ``mux2``
and ``xor2`` at drive 1, and a ``buf_2``. Their 23 inputs are held low by three ``sg13g2_tielo`` cells, at most
eight pins each, which keeps the tie nets within the fan-out limit of 8. The flops' clock and reset pins are
tied too, so a spare loads no clock tree and holds 0, and every output is left open. A group of 13 cells covers
about 207 um² and is about 20 um wide in three rows.

The groups stand on a hexagonal lattice. The farthest point from its nearest site on a lattice of pitch p is
p / sqrt(3), so a pitch of 185 um leaves no point farther than 107 um from a site. Each logic cell is taken
by its nearest site, and a site that takes no cell gets no group. A group stands on the logic cell nearest its
site, so that it lies inside the placed logic, and where that leaves a logic cell more than 110 um from every
group, one more group stands on the farthest such cell. Logic cells are the cells of the synthesized netlist,
not the buffers, ties, diodes and fillers that the layout adds. The top has two more groups among the register
file's flops, where a change to the host's view is most likely. The groups are inserted after the scan chains
are stitched and before legalization, and they are kept from repair.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 22 20 16

   * - level
     - groups
     - spare cells
     - share of standard cells
     - farthest logic cell
     - run
   * - partition
     - 38
     - 494
     - 3.26% of 15,150
     - 107.6 um
     - be-r24
   * - top
     - 78
     - 1,014
     - 5.10% of 19,901
     - 106.5 um
     - be-r24

The reach sets the count, and it lies above the 1 to 2% that a block usually keeps. At the partition, the
bank output registers stand in one row along 3.2 mm of bank edge, away from the logic cluster, and the top's
logic is spread along the 6.5 mm strip. On release-3's placed databases a pitch of 230 um kept the partition at
33 groups but left cells 132 um from a group, and a pitch of 170 um needed 58 groups (spare-r01). At 1 to 2%
the partition would have 12 to 24 groups and a reach of about 200 um.

A change is made by the ECO stage on the routed database (flow/common/eco.tcl with the level's change list,
integration notes, section Changes on the spare cells): spare pins are moved from their ties to the nets of the
change, and only the touched nets are routed again.

Release 1.2 is commit 913b1f8, cut on release-6, its ``make signoff`` from a clean checkout (run records,
release-6): these groups at both levels, ERRORS bit 8 made on group ``spare_010`` of the top, the partition
SIGNOFF PASS, and both tops open on their listed mutant rows alone.

Floorplan
---------

.. figure:: images/deint_part.png
   :width: 600

   The routed partition (be-r18): the four banks along the far edge with their pins facing the logic,
   and the signal pins at the middle of the edge that faces the strip.


The die was planned as a 2:1 rectangle of 6,640 um by 3,320 um. The four partitions sit in two rows of two, 40 um from the die
edges and 40 um apart, with the top's strip between the rows. In x, 40 + 3,260 + 40 + 3,260 + 40 = 6,640 um, and in
y, 40 + 1,340 + 560 + 1,340 + 40 = 3,320 um. The 40 um channels hold only wires and buffers.

The partition size follows from its area:

* cells about 0.3 mm²
* four banks of 784.48 um by 626.7 um, 1.967 mm²
* at 52% utilization (cells and macros over the core, scan flops in) the core is 2.267 / 0.52 = 4.36 mm², about
  3,260 um by 1,340 um

The four banks stand in one row along the partition's far edge. They span 3,138 um of the 3,260 um width, which
leaves about 120 um for halos, and they are oriented so that their pin edge faces inward. Logic fills the band of
about 700 um between the banks and the signal pins, which lie on the edge facing the strip. ``u_part0`` is
south-west, ``u_part1`` south-east, ``u_part2`` north-west and ``u_part3`` north-east. The north pair is mirrored
(MX) so that their pins face the strip too. The final partition size follows from the first synthesis and becomes
a goal on die area at RTL freeze, and the die follows from it.

As built (be-r17) the partition outline is 3,228.48 um by 1,338.12 um, with a core of 3,217.92 um by 1,323.00 um at
51.9% utilization. The die follows from two partitions and three channels in x, and from the 2:1 ratio in y:

* x: 40 + 3,228.48 + 40 + 3,228.48 + 40 = 6,576.96 um
* y: 6,576.96 / 2 = 3,288.48 um, which leaves a strip of 3,288.48 - 2 × (40 + 1,338.12) = 532.24 um

The channel blockages are soft. The placer keeps logic out of the channels, but port, repair and trunk buffers may
stand in them. With a hard blockage the south scan ports could be buffered only at the strip's edge, 1.4 mm away,
and missed timing by 1.157 ns (be-r07).

The two ping-pong macros (685.49 um by 385.37 um) stand side by side at the middle of the strip, at least 60 um
apart, which keeps the vertical routes at the die center free. They take 1,431 um of the strip's length. They are
pushed to the north side of the strip, 15 um from the north partitions, and face their pins south to a logic band
of at least 100 um below them. The floorplan stops when the strip is lower than the macro height, the margin and
that band together (500.37 um). The first real partition view left a strip of 502.0 um, which is why the margin is
15 um and not 20 (be-r06). The strip of 532.24 um leaves a band of 131.87 um. The eq_clk region is just west of them, and the scheduler,
register file and gate H are at the center. The distributor reaches the partition pin fields at the partition
centers (x of about 1.67 mm and 4.97 mm). The merges and output registers sit toward the east end of the strip.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - edge
     - ports
     - count
   * - south-west corner
     - ``core_clk``, ``core_rst_n``, ``scan_clk``
     - 3
   * - west
     - ``carrier_*``, ``eq_clk``, ``eq_rst_n``
     - 53
   * - east, at the strip
     - ``layer_a_*``, ``layer_b_*``, ``tmcc_*``
     - 87
   * - north
     - ``ctl_*``, ``reg_clk``, ``reg_rst_n``
     - 45
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 26

Fill
----

Both levels come filled, and each fills only its own area. The kit's density rules set the plan:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - layer
     - whole die
     - any 800 um window
     - fill shape, space between shapes
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - 4.8 um squares down to 1.2 um, 1.6 um
   * - GatPoly
     - at least 15%
     - no rule
     - 3.8 x 1.2 um bars between the Activ squares
   * - Metal1 (row stretches without cells)
     - as below
     - as below
     - 5.0 x 2.1 um bars between the rails, on the row pitch
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%
     - 5 um squares down to 1.2 um, 1.2 um (Metal2 0.6 um)
   * - TopMetal1, TopMetal2
     - 25% to 70%
     - no rule
     - 10 um squares down to 5 um, 3 um

The windows are 800 um squares stepped by 400 um from the lower left corner, with a row and a column more against
the upper and right edges. Fill goes on datatype 22 of each layer (Activ:filler 1/22, Metal1:filler 8/22 up to
TopMetal2:filler 134/22) in the level's own top cell. LVS reads no fill, and the layout database holds none.

The partition's cells take 12.5% of its rows. Decap cells (sg13g2_decap_8 and _4) and plain fillers stand only
beside the logic: along each row, a run of them keeps 10 um next to each logic cell that bounds it and loses the
rest once it is 40 um long or longer. Decaps go into the gaps of four sites or more after timing and antenna
repair and before the last detailed route, so that the router sees their Metal1 plates; the fillers come after
it. The row stretches that this leaves empty are filled like the space outside the rows: Activ squares with GatPoly
bars in the lanes between them, and Metal1 bars between the rails. Release 1.1's first layouts (be-r21) put decaps
in every free site instead; the kit's density deck then spent most of its time on their Metal1, whose plates join
the rails into combs a row long (density-r05), and the top's deck ran past its aim.

Activ fill keeps 1.1 um from the box of every cell that draws gates, contacts or wells, so it goes into the empty
row stretches, the channel between the banks and the rows, the gaps between banks and the margins. Its 1.6 um
space, as in the kit's own fill pattern, holds a large empty area at 56%, under the 65% window limit. GatPoly fill,
for the kit's 15% minimum, which the decaps carried before, stands only beside the largest Activ squares: a bar
above each and one to its right, 0.2 um from the square, 0.99 um apart at their corners (the kit asks 0.8 um), and
1.1 um from cells, SRAMs and the level's own front-end shapes. Metal1 fill in the empty stretches lies between the
0.44 um rails on the row pitch, 0.62 um from each.

Fill keeps these distances:

* 2 um from the level's outline, 3.5 um on TopMetal1 and TopMetal2, so that the level above may draw right up to it
* on each layer that an SRAM draws (Activ, GatPoly, Metal1 to Metal4), the SRAM's outline plus the layer's clearance,
  because the SRAM's own layout sets its density there; Metal5 and the TopMetal layers are filled over the banks
* 1.0 um from any wiring on Metal4 and Metal5 (0.6 um on Metal1 to Metal3), and 3 um on the TopMetal layers, clock
  nets included
* Activ and GatPoly fill 1.1 um from the box of every cell that draws gates, contacts or wells

The top leaves the partitions alone on every layer, since they come filled, and keeps out of the ping-pong SRAMs'
outlines on the layers that they draw. On TopMetal2 the top's straps cross each partition every 40 um, 10 um wide.
With the strap offset of 20.46 um every partition sees them centred 24.24 um above each multiple of 40 um in its own
frame, upright or mirrored, so the partition keeps its TopMetal2 fill 3 um clear of those bands. The clock trunk, the
H and the regional gates get no keep-out beyond the 1.0 um that every wire gets; the coupling that the fill adds to
them is bounded in the run records (fill-timing-r01).

Densities after fill (fill-r04 on be-r23). The partition's figures are the fill stage's own measure (``fill.py
--measure``, a flat merge of every shape), its windows on the kit's grid; the top's are the kit's deck in the top's
sign-off (release-3, commit 5e75983), over the whole die with the filled partitions inside:

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 12 18 12 22

   * - layer
     - partition before
     - fill
     - partition after
     - partition windows
     - top after
     - top windows (fill-r05)
   * - Activ
     - 19.79%
     - 22.55%
     - 42.34%
     - 34.54% to 52.45%
     - 42.92%
     - 34.78% to 55.26%
   * - GatPoly
     - 12.35%
     - 8.76%
     - 21.11%
     - no rule
     - 21.18%
     - no rule
   * - Metal1
     - 27.97%
     - 18.49%
     - 46.46%
     - 38.41% to 53.33%
     - 45.39%
     - 38.54% to 55.88%
   * - Metal2
     - 19.11%
     - 30.29%
     - 49.40%
     - 31.80% to 64.50%
     - 50.21%
     - 32.17% to 70.49%
   * - Metal3
     - 20.87%
     - 24.05%
     - 44.92%
     - 29.30% to 53.38%
     - 44.00%
     - 26.69% to 56.60%
   * - Metal4
     - 24.51%
     - 23.95%
     - 48.46%
     - 29.62% to 52.04%
     - 45.74%
     - 26.88% to 53.97%
   * - Metal5
     - 9.44%
     - 37.78%
     - 47.22%
     - 34.70% to 50.78%
     - 43.22%
     - 30.73% to 51.93%
   * - TopMetal1
     - 6.47%
     - 40.37%
     - 46.84%
     - no rule
     - 44.61%
     - no rule
   * - TopMetal2
     - 0.00%
     - 38.18%
     - 38.18%
     - no rule
     - 62.09%
     - no rule

"Before" holds the decap and filler cells near the logic but no fill. The kit's deck judged every window of both
levels inside their sign-off and found no marker (release-3). On the partition its own global figures are within
1.5 points of the fill stage's (Metal1 44.96%, Metal2 49.30%, TopMetal1 46.17%). The top's windows come from the
fill stage's own measure over the whole die with the partitions' shapes (fill-r05, ``fill.py --measure --windows``
on release-3's build, which wrote the top's filled GDS again byte for byte). The kit's window limits are 25% to 65%
for Activ and 25% to 75% for Metal1 to Metal5. The least margin is at the top's Metal3 and Metal4 minimum windows,
1.69 and 1.88 points above 25%, and at its Metal2 maximum, 4.5 points under 75%.

Power grid
----------

The partitions route Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1. Metal5 straps run across the
banks' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4), and the partition's supply pins are on TopMetal1.
The top routes signals up to TopMetal1 and carries its power on TopMetal2, which joins the partitions' TopMetal1
pins. The TopMetal2 straps run east-west across the whole die, 10 um wide, VDD and VSS in turn every 40 um,
centred 24.24 um above each multiple of 40 um, so that each partition sees them at the same height (Fill).

The static IR drop limit of 3% per rail is shared between the levels because their drops add. The partition may
drop 1.5% and the top 1.5%. Sign-off measures 0.060% on the partition and 0.062% at the top (so15-part, so15-top), each
with ideal supplies at its own supply pins and the partitions' power at their own full-rate figure.

Timing budgets
--------------

All figures are for the slow corner (1.08 V, 125 C) with 5% OCV. Hold is also checked at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - budget
   * - logic per core_clk stage
     - 11.428 ns less 0.343 ns uncertainty, about 0.6 ns of scan flop clock-to-output and setup, and 5% derate,
       leaves about 10 ns
   * - SRAM output to register
     - the bank's 9.0 to 9.1 ns access with 5% derate, the uncertainty and setup leave about 1.15 ns, so the
       output register sits beside the macro with no logic in between (the ping-pong buffer's 7.5 ns leaves more)
   * - SRAM input hold
     - address, data and mask need 0.85 to 1.06 ns of hold against about 0.3 ns of flop clock-to-output.
       Each partition books up to about 1,000 delay cells (sg13g2_dlygate4sd3_1, about 0.55 to 0.75 ns each at
       the slow corner) on the shared address, slot and data nets ahead of their fan-out. Hold is repaired at
       both corners
   * - gate-enable path
     - about 8 ns of slack after the 2.2 ns latency difference
   * - eq_clk stage
     - 15.38 ns period, about 12 ns of logic per stage after margins

The masked write of the new cell never waits for the read data of the same word, so no bank path carries the
9 ns access twice in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level, as measured
     - setup slack
     - hold slack
     - run
   * - partition, both modes, every corner
     - +1.145 ns
     - +0.127 ns
     - release-3
   * - top with the partition's views
     - +1.918 ns
     - +0.071 ns (scan shift, fast; functional +0.118 ns)
     - release-3
   * - flat, both levels, both modes
     - +1.143 ns
     - +0.086 ns (scan shift, fast; functional +0.110 ns)
     - release-3

The partition's worst setup path is still the bank output into its register. The flat figures time both levels
with sign-off's netlists and parasitics, setup at the slow corner and hold at the slow and fast corners.

Port budgets
------------

A port budget is the time that the outside uses, counted from the mean clock arrival at the block's registers,
which is the chip-level convention for balanced clocks. It holds in both directions of the interface, so
``carrier_ready`` has the carrier budget and the two ``*_ready`` inputs have the stream budget. Every port is
driven by an sg13g2_buf_4 and loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - interface
     - clock
     - outside
     - uncertainty
     - left inside the block
   * - carrier input
     - eq_clk
     - 6.9 ns
     - 0.462 ns
     - about 8.0 ns
   * - soft-bit streams, sideband
     - core_clk
     - 4.6 ns
     - 0.343 ns
     - about 6.5 ns
   * - register port
     - reg_clk
     - 25 ns
     - 1.5 ns
     - about 23.5 ns

Port paths are kept short so that the inside budget is mostly wire. Outputs come straight from flops, and inputs
reach a register through little logic. The carrier inputs are the exception: they pass the port's order check (a
compare with the expected carrier) on their way to ``carrier_ready``, the stage registers and the symbol record,
so that a symbol starts in the cycle in which its first carrier is accepted.

Throughput
----------

A mode 3 symbol of 1,152 data carriers must leave within 1,500 core_clk cycles of its last input. The symbol
latency is set by the busier output stream, which moves one carrier per cycle.

* Split arrangement: layer B carries 768 of the 1,152 carriers. The crossing of the done toggle, gate opening, the
  seven-cycle path and the output pipeline add about 40 cycles, so we estimate about 810 cycles.
* One-layer arrangement: one stream carries all 1,152 carriers, about 1,190 cycles.

Back-to-back mode 3 three-segment symbols arrive every 1,296 eq_clk cycles (19.9 us, about 1,744 core_clk
cycles). Even in the one-layer case core has read and released a buffer about 1,170 cycles after the symbol's
last carrier, before eq needs that buffer again. The testbench measures the latency from a symbol's last accepted
carrier to its last output transfer on either layer, in its workload run (split) and its one-layer run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - case
     - estimate
     - measured (release-2, release-3 and so15)
     - limit
   * - split, back-to-back symbols
     - about 810
     - 805
     - 1,500
   * - one layer
     - about 1,190
     - 1,187
     - 1,500
   * - one symbol after a 30 us gap
     - about 810
     - 801
     - 1,500

Because eq takes no carrier in the cycle after a symbol's last one, a back-to-back symbol takes 1,297 eq_clk cycles
at the input, one more than its carriers (counted in the workload run, xbench-r11).

The target applies to symbols without a clear. A full clear adds 2,048 cycles to that symbol. With back-to-back
input it delays the release of the buffer, so ``carrier_ready`` is low for part of the symbol after next.

Open items
----------

The ISDB-T tables below were not at hand. The block uses stand-ins, which must be replaced by the standard's
definitions (ARIB STD-B31, Transmission system for digital terrestrial television broadcasting) before the block
is used on air. Each stand-in keeps the structure and sizes of the real function, so the hardware cost is
representative.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - stand-in
   * - pilot, TMCC and AC carrier positions
     - pilots at k mod 12 = 3·(t mod 4), TMCC at 49 + 108·j, AC at 10 + 54·j
   * - carrier randomization
     - q = (13·r + 7) mod Nd
   * - intra-segment rotation
     - u = (q + s) mod Nd
   * - inter-segment interleave
     - c = 2·u + (s - 1) over the two outer segments
   * - TMCC code
     - cyclic code of length 273 from the Singer difference set D given above, shortened to 184 bits
