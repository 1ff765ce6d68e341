=========================================
Dingo-Laysan demapper: specification
=========================================

1 Design
========

Dingo-Laysan is the demapping direction of a four-client CPRI-over-OTN
transparent mapper. It takes the FEC-corrected OTU2 stream at 80 bits per
cycle and 133.865 MHz, finds the frame at any bit offset, descrambles it,
reads the ODU2 overhead and demultiplexes four AMP-mapped ODU1
tributaries. Each tributary feeds one client partition, which frames its
ODU1, decodes the GMP justification and the far mapper's per-frame
timestamp, buffers the CPRI option 3 line bits (2457.6 Mbit/s) in SRAM and
plays them out as gapped 40-bit words. A digital PLL paces the words and
drives a 32-bit frequency word to the client's external synthesizer.

The block is built in IHP SG13G2 on a long-life grade (20 years outdoor).
The loop integrator and the frequency word are triplicated with voting,
and the rest is left unhardened, following the selective hardening of
Restrepo Calle, "Co-diseño de sistemas hardware/software tolerantes a
fallos inducidos por radiación", chapter 3.

The ports and registers are given in the interface document. This
document gives the formats, the function, the timing relations and the
floorplan.

Release 1.0 was built from RTL frozen at commit d42e20d, after the loop
filter's width went from 24 to 20 bits, the end of the accepted range
nearest the planned size (section 6.5). Release 1.1 holds revision 1.1
(section 5.4) and the mends of sections 5.3, 6.5 and 6.6, and both levels
are laid out again from it.

2 Levels, clocks and modes
==========================

2.1 Levels
----------

The design has two levels. ``client_partition`` is hardened once and
placed four times, as ``u_client0`` to ``u_client3`` from west to east.
The top ``demapper`` holds the line side, the register file, network
time and the reset synchronizers.

2.2 Clocks
----------

The clocks are listed below.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source and relation
   * - ``clk_core``
     - 7.470 ns
     - port at the southwest corner, OTU2 rate divided by 80
   * - ``clk_axi``
     - 14.940 ns
     - port on the south edge, ``clk_core`` divided by 2 in the chip's clock generator, rising edges on ``clk_core`` rising edges
   * - ``clk_tref``
     - 8.000 ns
     - port on the south edge, asynchronous to both

The AXI master outside is clocked by the same ``clk_axi``, so the divided
clock's phase is the same on both sides of the interface. Inside the
block the ``clk_axi`` tree is built to the insertion delay of the
``clk_core`` tree, and paths between the two clocks are timed as
synchronous paths. The chip must deliver the two clocks to the pins with
at most 0.15 ns of skew of either sign. The SDC adds that skew to the
setup and hold uncertainty between the two clocks.

2.3 Modes
---------

The ``func`` mode runs the clocks above with ``scan_mode`` and
``scan_en`` at 0. The ``shift`` mode runs every clock at 25 MHz (40 ns)
with ``scan_mode`` and ``scan_en`` at 1, and the three resets held high.
A capture cycle has ``scan_mode`` at 1 and ``scan_en`` at 0 and is timed
as ``shift``. To leave test, ``scan_mode`` and ``scan_en`` are set to 0
and all three resets are then asserted for their minimum lengths.

3 Line formats
==============

3.1 OTU2 frame
--------------

The OTU2 frame has 4 rows of 4080 byte columns, sent row by row from
column 1, most significant bit first. On ``otu_data`` bit 79 is the
earliest bit of a cycle and byte k of the word is bits 79-8k down to
72-8k. A frame is 130,560 bits, exactly 1632 words, so its bit offset in
the word is the same in every frame. The frame may start at any of the 80
offsets. The offset is the number of bits of a word that come before the
frame's first bit, so the first FAS bit is at ``otu_data[79 - offset]``.

The frame's fields are listed below. Rows and columns count from 1.

.. list-table::
   :header-rows: 1

   * - field
     - place
     - use
   * - FAS
     - row 1, columns 1 to 6
     - F6 F6 F6 28 28 28, not scrambled
   * - MFAS
     - row 1, column 7
     - frame count modulo 256
   * - OTU and ODU overhead
     - row 1 columns 8 to 14, rows 2 to 4 columns 1 to 14
     - ignored
   * - OPU2 overhead
     - columns 15 and 16
     - AMP justification control (3.3)
   * - OPU2 payload
     - columns 17 to 3824
     - four tributary slots (3.3)
   * - FEC
     - columns 3825 to 4080
     - ignored (already corrected)

3.2 Scrambling
--------------

Every bit of the frame except the FAS bytes is scrambled by a
frame-synchronous scrambler of generator polynomial
1 + x + x\ :sup:`3` + x\ :sup:`12` + x\ :sup:`16`. It is a shift register
``s[15:0]`` set to 16'hFFFF at the first bit of the MFAS byte. For each
bit in order, the data bit is XORed with ``s[15]``, and the register then
becomes ``{s[14:0], s[15] ^ s[11] ^ s[2] ^ s[0]}``. Descrambling is the
same operation.

3.3 AMP multiplexing of ODU1 into OPU2
--------------------------------------

Tributary slot t (0 to 3) carries the ODU1 of client t. It holds payload
columns 17 + 4k + t (k = 0 to 951) in every row, which is 3808 bytes a
frame. Justification for slot t is signalled in the frames whose MFAS
satisfies MFAS mod 4 = t, as listed below.

.. list-table::
   :header-rows: 1

   * - byte
     - place
     - content
   * - JC
     - column 16, rows 1 to 3
     - bits 1 and 0 of each byte, taken by majority of the three
   * - NJO
     - column 16, row 4
     - negative justification opportunity
   * - PJO
     - row 4, column 17 + t
     - positive justification opportunity (the slot's first byte of row 4)

The majority is taken bit by bit. The JC values are listed below. The
value 2'b10 is never sent and is taken as 2'b00.

.. list-table::
   :header-rows: 1

   * - JC
     - NJO
     - PJO
   * - 2'b00
     - stuff
     - data
   * - 2'b01
     - data
     - data
   * - 2'b11
     - stuff
     - stuff

The ODU1 bytes of a slot are delivered in order. A data NJO comes ahead
of the slot's row-4 bytes, and a stuffed PJO is dropped. A 10-byte word holds
two or three bytes of each slot, so each partition receives up to three
bytes a cycle on ``trib_data``. While the top is out of frame it sends
no bytes. A frame whose MFAS is not the previous one plus 1 takes no
justification for any slot (it sets ``mfas_error``), and its NJO is
taken as stuff and its PJO as data. The first frame in frame is not
checked (5.2).

3.4 ODU1 frame and GMP mapping
------------------------------

The ODU1 frame has 4 rows of 3824 byte columns (no FEC), 15,296 bytes,
sent row by row. Its fields are listed below.

.. list-table::
   :header-rows: 1

   * - field
     - place
     - content
   * - FAS
     - row 1, columns 1 to 6
     - F6 F6 F6 28 28 28
   * - MFAS
     - row 1, column 7
     - frame count modulo 256
   * - timestamp
     - row 3, columns 10 to 13
     - 32 bits, most significant byte first (3.5)
   * - timestamp check
     - row 3, column 14
     - CRC-8 of the four timestamp bytes
   * - JC1, JC2, JC3
     - column 16, rows 1 to 3
     - JC1 = Cm[13:6] in bits 7:0, JC2 = Cm[5:0] in bits 7:2, JC3 = CRC-8 of JC1 and JC2
   * - JC4, JC5
     - column 15, rows 1 and 2
     - JC4 = CnD in bits 4:0, JC5 = CRC-8 of JC4
   * - other overhead
     - columns 1 to 16 elsewhere
     - ignored
   * - OPU1 payload
     - columns 17 to 3824
     - 15,232 bytes, numbered j = 1 to 15,232 in order

Every CRC-8 has the polynomial x\ :sup:`8` + x\ :sup:`2` + x + 1, starts
at 0, takes the bytes in order, most significant bit first, and is not
inverted.

The Cm in frame i gives the number of client data bytes in the payload
of frame i + 1. Bits 1:0 of JC2 and bits 7:5 of JC4 are sent as 0 and are
covered by the CRCs. The JC bytes are decoded in every frame in lock and
in the frame whose FAS first matched, even when the next FAS does not
confirm the match, so Cm, CnD and ``gmp_crc_error`` are taken from that
frame too. No frame is decoded while the framer searches. The first frame
in lock, whose FAS confirmed the lock, therefore takes its Cm from the
frame whose FAS first matched. If that frame's JC3 check failed, it keeps
the last Cm that passed its check since reset, and a frame with no such
Cm delivers no client bits. Payload byte j carries client data when
(j x Cm) mod 15232 < Cm, and is stuff otherwise. The client bits are the
data bytes in order, most significant bit first. A frame whose JC3 check
fails keeps the previous Cm and sets ``gmp_crc_error``, and one whose JC5
check fails keeps the previous CnD and sets it too. CnD (0 to 7) counts
the client bits of the next frame beyond 8 x Cm, for the synthesizer's
information only, and is reported in ``GMP``. The nominal Cm is 15,044,
and a far mapper within 100 ppm sends 15,042 to 15,046.

ODU1 frame alignment looks for the 48-bit FAS in the byte stream. Two FAS
15,296 bytes apart give ``frame_lock``. Five frames in a row with an
errored FAS drop it and set ``frame_lost``. After the fifth errored FAS,
or a second FAS that does not match, the search resumes with the next
``trib_data`` word, so a FAS that ends in the same word is not found.
Only frames in lock deliver client bits.

3.5 Timestamps and network time
-------------------------------

Network time is counted in units of 1/16 ns modulo 2\ :sup:`27` (8.388608
ms). A timestamp carries in bits 26:0 the network time at which the
timestamped client bit entered the far mapper. Bit 31 set marks the
timestamp as present, and bits 30:27 are 0. The timestamped bit is the
first client data bit in the payload of the same ODU1 frame, and its
entry time is that of the bit's leading edge, rounded down to 1/16 ns.
Bits 30:27 are ignored on receive. A timestamp
that is absent, or whose CRC fails, is missing and sets
``timestamp_missing``.

The time reference runs at 125 MHz, so one ``clk_tref`` cycle is 8 ns,
and a ``tref_sync`` pulse marks network time 0 modulo 2\ :sup:`27` units.
The chip sends the pulse once in 2\ :sup:`20` ``clk_tref`` cycles, and the
block takes any pulse as an epoch.

4 Network time
==============

4.1 Crossing
------------

The ``clk_tref`` domain holds only three registers: a free-running 20-bit
Gray count of reference cycles, the count captured at each ``tref_sync``
pulse (held until the next pulse), and a toggle that flips at each pulse.
The Gray count and the toggle cross to ``clk_core`` through two-stage
synchronizers. The captured count is read on the core side only after
the synchronized toggle has changed, when it has been stable for at least
two reference cycles. Network time in the core is the decoded current
count less the captured count, modulo 2\ :sup:`20`, in 8 ns units. The
epoch and the count therefore come from one reference edge, and a skewed
capture of the toggle and the count cannot give an 8 ns error.

4.2 Validity
------------

Because the core period (7.470 ns) is only 0.53 ns shorter than the
reference period, a skew between the Gray bits' paths can make the
synchronized count step by two in one core cycle. Steps of 0, 1 and 2 are
therefore accepted. Time becomes invalid on any other step, on a reset of
the ``clk_tref`` domain (seen through a synchronizer), when the count has
not moved for 16 core cycles, and on a core reset. It becomes valid again
at the next epoch. Time 0 is the ``clk_tref`` edge that launches
the ``tref_sync`` pulse, so the captured count is the one held while the
pulse is high, and the epoch is applied three core cycles after the
synchronized toggle changes.

The arrival skew of the Gray bits, clock leaves included, must stay below
one reference period (8 ns) for every sampled count to be a count in
order, and a step of three would need more than 8.53 ns. The SDC holds
the clock-to-output and wire delay of each Gray bit, from its ``clk_tref``
register to its first synchronizer stage, below 2 ns less the setup time,
with clock latency left out. The first stages are ``clk_core`` sinks
within the 0.6 ns skew limit of section 8. The ``clk_tref`` leaves have
no skew limit, and in run R10 their mean arrivals lay within 0.07 ns of
each other (integration notes, section 3.3). With that spread the arrival
skew stays below 2.7 ns.

4.3 Distribution
----------------

One ``time_count`` bus with ``time_valid`` runs to all four partitions
through the same number of registers. The time seen at a partition's
phase detector therefore lags network time by the same amount in every
partition. The value that a detector uses in a cycle was sampled by the first
synchronizer stage five core cycles before the edge that starts that
cycle (second stage, decode register, two link registers and the
partition's input register). A sampled count is on average half a
reference cycle old. The lag is therefore 5 x 7.470 + 4 = 41.35 ns, and
the detector adds it to its local time in 1/16 ns units
(``TIME_LAG`` = 662). The detector's local time is that of the clock edge
that starts its cycle.

5 Top level
===========

5.1 Frame aligner
-----------------

The aligner keeps the previous and the current word (160 bits) and
compares the FAS at all 80 offsets in every cycle. Out of frame it takes
the lowest offset that matches and checks the FAS one frame (1632 cycles)
later at the same offset. A second match enters the in-frame state, and
a miss returns to the search, which takes a new match from the next
cycle. Only whole frames are delivered. The frame whose FAS confirms the
lock is delivered from its first word, and the frame that carries the
fifth errored FAS is not. In frame, five errored frames in a row
return to the search and set ``frame_lost``. The aligned word is taken
from the 160-bit window with a barrel shift, so part of each aligned word
is held for one cycle.

5.2 Descrambler, overhead and demultiplexer
-------------------------------------------

The descrambler applies 3.2 to the aligned words, 80 bits a cycle. The
overhead unit counts rows and columns, checks the MFAS and takes the JC
majority of each slot's frame. The first frame in frame is not checked.
After a wrong MFAS the next frame is compared with the wrong value, so an
isolated error sets ``mfas_error`` for two frames, and neither takes
justification. The demultiplexer sends each slot's bytes,
less stuffed opportunities, to its partition.

5.3 Register file
-----------------

The AXI slave sits on ``clk_axi`` beside the AXI pins. Each access is
carried to ``clk_core`` as one pulse of exactly one core cycle on a
narrow pipelined register bus, which runs along the strip to the global
bank and the four client banks. Each client bank sits under its
partition and is wired to its ``cfg_`` and ``sts_`` pins. The sticky bits
and counters live in the banks. Any write to ``FAS_ERRORS`` clears it,
whatever its data and strobes, and the ``INJECT`` fields are taken from
the write data whatever their strobes. The slave takes the state of the
core side from ``core_up``, a ``clk_core`` register that rises one core
cycle after the core reset synchronizer releases. A core reset of a
single cycle therefore still spans a ``clk_axi`` edge, so the slave sees
it, cuts off any access in flight and clears its request toggle before
the core side compares the toggle again. The AXI ready outputs follow the
reset rule of the interface, section 4.2. An access cut off by a core
reset answers SLVERR no earlier than the fourth cycle after it was
accepted.

5.4 Delay margin status
-----------------------

Revision 1.1 adds to each client bank the status bit ``delay_short`` and
its sticky bit ``delay_short_seen`` (interface, section 3.3), so that
software can see a ``DELAY`` that leaves a fill target below 10 words
(section 6.8). The bit compares ``DELAY`` with the client's ``TRANSIT``
in the ``clk_core`` domain of the bank. No port, partition pin or clock
changes. The identifier reads 0x444C0101.

6 Client partition
==================

6.1 Data path
-------------

The ODU1 framer aligns the byte stream and extracts the overhead and the
timestamp. The GMP decoder marks the data positions from Cm and passes
the client bits, at most 24 a cycle, to the write packer, which packs them
into 128-bit buffer words, the first bit in bit 127. The elastic buffer is
256 words of 128 bits, four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind one
wrapper that share one address. Port A writes and port B reads, both on
``clk_core``. Word bits 127:96 are in SRAM 0, and so on down. The read
gearbox turns buffer words into 40-bit client words, one at each NCO
wrap.

6.2 Latency
-----------

The fixed latencies are listed below with the register stages that the
RTL uses, 13 cycles in and 5 out. Every signal that crosses the partition
boundary is launched and captured by a register.

.. list-table::
   :header-rows: 1

   * - path
     - definition
     - top stages
     - partition stages
     - limit
   * - input latency
     - from the cycle in which the word's last client bit is on ``otu_data`` to the ``A_CLK`` edge that writes the word
     - 7
     - 6
     - 14 cycles
   * - output latency
     - from the ``B_CLK`` edge that reads a word to the cycle in which its first 40-bit word is at the client port
     - 0
     - 5
     - 6 cycles

A cycle c is numbered by the edge that ends it. The input latency is
the number of the write edge less the number of the cycle in which the
last bit is on ``otu_data``. The output latency is the number of the
cycle whose client word holds the buffer word's first bit, less the
number of the read edge. The aligner holds part of each word for one
cycle, so the top's stages are counted from the oldest bit of an aligned
word. The time a word waits
in the packer while it fills is not latency, but the time a read word
waits in the gearbox is, so the gearbox must read each word just in time
for the wrap that first needs it. The output latency includes
the transport from the SRAM pin registers to the gearbox. The NCO's wraps
are known four cycles ahead (a second accumulator runs four cycles
before the one that paces the port), which lets the gearbox issue each
read so that the word arrives exactly when the first client word that
needs it is formed.

6.3 SRAM read path
------------------

The read access is 5.25 to 5.55 ns at the slow corner before derates,
which leaves about 1.0 ns of the period. The read data is captured by
registers at the ``B_DOUT`` pins with no logic between, and the SRAM
address and enables come from registers. The SRAM enables are held off
while ``scan_mode`` is high, and ``A_DLY`` and ``B_DLY`` are tied to 1.

6.4 Phase detector
------------------

The programmed delay D (``DELAY``, in ns) is the only setpoint. It is the
end-to-end delay from the far mapper's input to the NCO phase of the
client bit, link delay included. For each good timestamp the detector
computes the phase error

   e = L - ts - D

in 1/16 ns, modulo 2\ :sup:`27` and taken as signed. ts is the timestamp.
L is the local time at which the NCO phase reaches the timestamped bit,
computed as the partition's time plus ``TIME_LAG`` plus the bits between
the NCO's present phase and the bit, at the nominal bit period of
0.40690 ns (1/2.4576 GHz). The bench measures the same error from the
ports, with the phase of interface section 2.2 and the true network time
of the core clock edges.

6.5 Loop filter and NCO
-----------------------

The loop filter is proportional and integral. At each phase detector
output e, the integrator ``I`` (``LOOP_WIDTH`` bits, signed)
adds e shifted left by ``ki_shift`` and saturates. The frequency word is

   F = NOMINAL_FREQ + I + (e << kp_shift)

where e is saturated to 16 bits and the proportional term holds until the
next update, so F is held between updates. A write of ``NOMINAL_FREQ``
reaches F at the next update while the loop runs, and in the next cycle
while ``loop_enable`` is 0 or before the loop has first run since
``enable`` was last set. The pacing
accumulator, ``client<n>_freq`` and ``FREQ`` show a new F four cycles
after it is formed, because the lookahead accumulator takes it first. A late phase (e > 0) raises F
and so brings the following bits earlier. The NCO adds F to its
32-bit accumulator in every cycle, and each wrap sends one word. The
accumulator and the wrap close in one cycle, and the wrap steers the
gearbox in the same cycle.

``LOOP_WIDTH`` is 20 bits. The integrator carries the far mapper's
offset from ``NOMINAL_FREQ``, and with ``NOMINAL_FREQ`` at the nominal
rate an offset of 100 ppm (3.4) is 197,120 units of F. Started from 0
with the reset ``LOOP_GAIN``, the integrator overshoots the offset by
about 6% as the loop pulls in, and peaks at about 208,400 units some 25
frames after the placement. The figures that set the width are listed
below.

.. list-table::
   :header-rows: 1

   * - item
     - units of F
     - ppm of F
   * - far-mapper offset, 3.4
     - 197,120
     - 100
   * - integrator peak after a start at the nominal rate
     - 208,400
     - 106
   * - limit of a 20-bit integrator
     - 524,287
     - 266

The 20-bit integrator therefore holds 2.5 times its peak, and it stays
clear of its limit for a ``NOMINAL_FREQ`` up to 250 ppm from the far
mapper's rate.

The loop is locked (``loop_locked``) after eight values of e in a row
with ``|e|`` below 8 ns, the last four of which sum to less than 8 ns in
magnitude, and leaves lock after four in a row above 16 ns. The
detector's own e scatters by about 4 ns either way, because network time
reaches it in 8 ns steps, so a tighter rule on single values would hold
only by chance. The sum of four values averages the steps out. The run
of eight outlasts the pull-in of a frequency offset, whose phase error
peaks about seven frames after the placement at 3.4 times the drift of
one frame, which is 4.9 ns for 100 ppm.

The phase target of 8 ns holds over the 12 frames that begin at the rise
of ``loop_locked``, with the reset ``LOOP_GAIN`` and a ``NOMINAL_FREQ``
up to 250 ppm from the far mapper's rate. Other ``LOOP_GAIN`` settings
are not covered by the target. Lock is declared 8 frames after the
placement at the earliest, with the eighth good timestamp after it, and
no latest time is given, even with ``NOMINAL_FREQ`` matching the far
mapper, because the placement rests on the same 8 ns steps of network
time and can leave the phase some 4 ns off, and the detector's scatter
can then give a single value of e beyond 8 ns, which starts the run of
eight again.

Only good timestamps give values of e, so a missing or rejected
timestamp neither breaks nor extends a run. The good timestamps of a
holdover give values too, except the one that places a recentering, so
``loop_locked`` can rise or fall during a holdover and otherwise keeps
its state through it and through a recentering. It is cleared only with
``enable``. With ``loop_enable`` at 0 the values are judged in the same
way, so ``loop_locked`` shows whether the phase lies within the rule,
and the frequency word stays at ``NOMINAL_FREQ``.

6.6 Buffer control, holdover and recentering
--------------------------------------------

The fill is the number of buffer words written and not yet read. The
fill target is (D - T) x 2.4576 / 128 words, where T is the transit of the
good timestamps, the local arrival time of the timestamped bit at the
write packer less its timestamp. The fill window is the target plus or
minus ``FILL_WINDOW``. The reader never reads the word being written in
the same cycle. When the fill is below 2 words the gearbox sends the
replacement word 40'hAAAAAAAAAA instead of a client word and sets
``replacement_sent``. When the fill would reach 255 the writer drops the
word.

Until the first placement every wrap sends the replacement word, so
``replacement_sent`` is set at every start. While the fill is below 2
words the read position stalls, so no client bit is skipped. A timestamp
that has not arrived 8,192 cycles after the previous one is missing. The
detector takes its snapshot when the read position comes within 80 bits
of the timestamped bit, which keeps the extrapolation short. The transit
is measured at the local time when the frame's first data byte enters the
packer, and the packer records there whether network time is valid. A
timestamp is good only when ``enable`` had taken effect and time was valid
at that byte, and time is still valid when the timestamp is checked. When
time becomes valid, or ``enable`` takes effect, inside a frame after its
first data byte, that frame's timestamp is therefore not taken. It does
not set ``timestamp_missing``, but like a missing one
it ends a run of good timestamps. A client that waits for time, at start
or in holdover, is placed or leaves holdover on the timestamp of the
second frame that begins in valid time. The fill window is compared with the SRAM fill, which runs one to two
words below the bit-exact fill because of the read schedule. A placement
reaches the port four cycles after the jump, once the reads already
scheduled have been carried out. The buffer words that the position
passes in a jump are never read, and one replacement word is sent if the
first client word spans two unread words.
Clearing ``enable`` also clears the integrator, which also stays cleared
while ``loop_enable`` is 0.

The client starts when ``enable`` is set. After two good timestamps the
read position is placed, to one bit, where the timestamped bit leaves at
ts + D, and only then does the loop run. The bit's departure is
extrapolated between the detector's snapshot and ts + D at the nominal
bit period, as for the phase error (section 6.4). Each replacement word
that the gearbox sends for a short buffer after the snapshot holds the
read position back by 40 bits, so the placement adds 40 bits for each
one, up to the cycle in which it takes effect. The placement uses the second
good timestamp, latches ``DELAY``, the fill target and the window, and
is clamped so that the fill stays within 6 to 250 words. ``DELAY``
should give a fill target of at least 10 words, and section 6.8 gives
what the block does below that. The loop holds over on loss of
the ODU1 frame, on a missing timestamp and while time is invalid. In
holdover the integrator and the frequency word are frozen and reads go
on. When the fill leaves its window, ``fill_alarm`` is raised. A fill
target above 250 words lies beyond the buffer and is latched as 511
words, so ``fill_alarm`` is then raised whatever ``FILL_WINDOW``. Holdover
ends after two good timestamps in a row. If the fill left its window
during the holdover, the read position is then placed again as at start
(recentering). Otherwise the loop resumes from the present read
position, so a short holdover costs no client data. A recentering that
finds the client early, after client words have left since the last
placement, does not move the read position back over them. The position
is held instead, and the gearbox sends one replacement word for every
40 bits of the offset. The r bits that remain (1 to 39) open the next
word as the last r bits of the replacement word, and the client bits
follow them. That word also sets ``replacement_sent``. A replacement
word sent for a short buffer during the hold counts as one of its words.
The timestamped bit then leaves at ts + D, and no client bit leaves
twice. If a replacement word for a short buffer comes when fewer than
40 bits remain to be held, the client leaves late by the excess, as
after any replacement word (section 6.8).

6.7 Triplicated loop state
--------------------------

The integrator and the frequency word each have three copies. In every
cycle the bitwise majority of the three feeds the datapath and is written
back into all three, so an upset in one copy is corrected in the next
cycle. Each copy has its own reset synchronizer and reset net, so one
upset in a reset path clears at most one copy. Any disagreement between
the copies in a cycle gives a one-cycle pulse on
``sts_integrator_disagree`` or ``sts_frequency_disagree``. ``INJECT``
inverts one bit of one copy for test. The copies are kept through
synthesis and counted in the final netlist. The three copies of each
bit, and the three reset synchronizers, are placed at least 10 um apart,
measured between cell outlines.

6.8 Small fill targets
----------------------

The SRAM fill is not steady within an OTU2 row. The 272 columns of a row
that carry no tributary bytes last 27.2 cycles, in which the reader takes
about 500 bits (3.9 words), and the SRAM fill also counts only complete
words and runs one to two words below the bit-exact fill (6.6). A fill
target of 8 words therefore leaves about 2 words at the end of a row.
The placement takes the SRAM fill at its snapshot, which falls at the
timestamp check of a frame. That fill lies between 4 words below and
2 words above the fill target, depending on where the snapshot falls in
the row. The outcome for each range of fill target is listed below.

.. list-table::
   :header-rows: 1

   * - fill target
     - what the block does
   * - 10 words and more
     - The snapshot fill is 6 words or more, so the clamp never acts, and the phase target holds.
   * - 8 to 10 words
     - The phase target holds, except after a placement whose snapshot falls just after a row's gap. The clamp then adds one or more words, the client starts 52.08 ns late for each word, and the loop needs more than 12 frames to lock again.
   * - below 8 words
     - The SRAM fill can fall below 2 words at the end of a row, as described below, and the phase target is not guaranteed.

The clamp compares the snapshot fill with 6 words. Below 6 it places the
read position later by the missing words, so the client starts 52.08 ns
late for each word added, and a placement never starts the client early.
A snapshot fill of 6 or 7 words is left as it is. The fill target latched
by the placement is not raised to 6 words.

When the SRAM fill is below 2 words at a wrap that needs a buffer word,
the gearbox sends the replacement word, sets ``replacement_sent`` and
holds the read position for that wrap. The client bits therefore stay in
order with none lost or repeated, and each replacement word makes the
client 16.28 ns later. The loop answers a late phase by raising F, which
drains the buffer again, so while the buffer keeps running short the
client stays late and does not lock.
``replacement_sent`` is set for every replacement word, so it is set in
every frame while this goes on.

``fill_alarm`` compares the SRAM fill with the latched target plus or
minus ``FILL_WINDOW``. With the reset window of 48 words it is not raised
by a small fill target. After a clamp the fill runs above the target by
about the words added, so a window smaller than that raises the alarm,
for example a window of 2 words after a placement that asked for about
one word.

The bench run ``+test=lowfill`` places four clients at fill targets of
2.6, 6.0, 6.5 and 7.0 words and follows each for four frames. The first
was clamped and started 160 ns late, with 5 replacement words. The second
was clamped by 3 words, because its snapshot fell just after a row's
gap, and started 157 ns late, with 2 replacement words. The last two
held within 3 ns, with no replacement word. The run checks the rules of
this section, not the phase target.

7 Floorplan
===========

The floorplan is sized from the synthesis at 52% partition utilization.
Utilization is the area of the placed standard cells over the core area
less the SRAMs and their halos. Tie cells, buffers and antenna diodes
count, while fill and decap cells (``sg13g2_fill_*`` and
``sg13g2_decap_*``) are left out. The target of 52% holds within 1 point
on the final database of the partition. The partition's die area is
held to at most 1,402,000 um2. Where 52% would give a larger outline, the
free core is cut until the die fits, and the planned utilization rises
above 52% by as much.

7.1 Sizes
---------

The outlines follow from the synthesis of each level. The partition is
synthesized with every register kept as written and ``LOOP_WIDTH`` at 20
bits, and its synthesized cells take 445,900 um2 after scan replacement
and with the ABC buffers removed (runs R8 and R9, from the same
synthesis). The clock tree, repair and
hold buffers then add about 15% (13.8% in run P7, and 1.5% more once
fanout trees start at ``sg13g2_buf_2``), so the core is sized for the
synthesized area times 1.153 at 52%. That asks for 988,800 um2 of free
core. The four SRAMs take 385,066 um2 more, with halos of 4.8 um in x
and 3.78 um in y. The top's 4:1 outline and its 160 um strip would then
give a partition of 1267.20 x 1126.44 um (1,427,400 um2, run R6), above
the die area limit, so the free core is cut to 963,200 um2 (53.4%
planned). That fixes the partition at 1257.12 x 1115.10 um
(1,401,800 um2), whose final cells take 510,200 um2, 52.97% of the free
core (run R9).

The top holds the four partitions 30.24 um apart and 20.16 um from the
west edge, so that every partition origin, and with it every partition
pin, lies on the top's 0.48 um Metal4 grid, and the row sits on a row
edge 30.24 um below the north edge. The top is 5159.52 x 1307.88 um
(3.94:1). The first synthesis gave 25,569 cells a partition and 11,242 at
the top, against the planned 17,000 and 14,000, so the planned sizes
were corrected to these figures. The integrator and its vote take about
2% of the partition, so a loop width of 20 bits leaves the partition far
above 17,000 cells as well.

The sizes are summarized below (run R9).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition outline
     - 1257.12 x 1115.10 um
   * - partition utilization, final database
     - 52.97% (planned 53.4%)
   * - SRAM pin channels
     - 70 um
   * - top outline
     - 5159.52 x 1307.88 um (3.94:1)
   * - partition origins
     - x = 20.16 + k x 1287.36 um, y = 162.54 um
   * - channels between partitions and edges
     - 30.24 um apart, 20.16 um west and east, 30.24 um north
   * - strip height
     - 158.76 um

The partition's four SRAMs stand in one column against its west edge.
From south to north, ``SRAM0`` and ``SRAM1`` are in R0 with their pins
facing south, then ``SRAM2`` and ``SRAM3`` in MX with their pins facing
north. Each pin edge faces a band or a 70 um channel of standard-cell rows
that holds only that SRAM's pin registers. The south band holds the
framer, the GMP decoder and the write packer next to the input pins. The
north band holds the output registers next to the client pins. The east
band holds the PLL, the NCO and the read gearbox.

The four partitions sit in a row along the top's north edge, 30.24 um
apart, 20.16 um from the west and east edges and 30.24 um from the north
edge, in an outline of about 4:1. The top's logic sits in a strip along the south
edge. The aligner, descrambler, overhead and demultiplexer sit at the
strip's west end beside the line input. The AXI slave and network time
sit near their south-edge pins. The client port buffers sit in rows in
the north channel.

8 Clock structure
=================

The core clock enters at the southwest corner. A trunk runs east on
Metal5 to the strip's midpoint, and a balanced H-tree carries it to the
four partition clock pins at the middle of each partition's south edge.
Inside the partition a trunk on Metal4 and Metal5 runs from the clock pin
through two levels of trunk buffers to tap buffers spread over the rows,
each tap serving 6 to 48 nearby sinks. Below each tap the tree builder
adds the leaf buffers, which drive at most 8 loads each. The root buffer
that it puts beside each tap is removed, because the one-load net between
the two could not leave the tap's routing cell on the trunk layers, so
the tap drives its leaf buffers. Taps whose sinks are early at the slow
corner get delay buffers in front of them. The clock pins and ports are
0.40 um wide, twice the minimum, on Metal4 (the partition's ``clk_core``,
the top's ``clk_axi`` and ``clk_tref``) or Metal5 (the top's
``clk_core``).

The trunk is routed before the signal nets, alone on Metal4 and Metal5,
with each pin reached by a via stack from Metal1. It is then held as
fixed wiring, grown by the rule's extra spacing, while the signal nets
route and while the routed repair rounds reroute the nets that they
change.

The trunk is every clock net that drives no sink, at both levels and
for every clock (``clk_core`` in the partition, ``clk_core``, ``clk_axi``
and ``clk_tref`` at the top). A sink is a register or SRAM clock pin, and
the network is traced from the clock port through buffers, inverters,
clock gates and muxes. At the top, the nets that reach the partitions'
``clk_core`` pins are trunk as well. Only the nets from the leaf buffers
to the sinks are free. The trunk is routed on Metal4, Metal5 or
TopMetal1 only, at twice the minimum width and spacing, and every trunk
net carries the non-default rule of that width and spacing. A wire, via
or patch of the trunk that lies on another layer or is narrower is
excepted only as a pin landing, which must lie wholly inside a pin shape
of its net grown by 1.5 um on every side. A cell's clock pin is on
Metal1, so a via stack and a short jog are needed there, while a longer
run off the rule is routed trunk that the rule keeps on the upper
layers. The trunk report lists every wire,
via and patch of the trunk with its layer, width, rule and length. It
also measures the spacing from each trunk wire outside the pin landings
to the shapes of other nets on its layer, which must be at least twice
the minimum.

Insertion delay is at most 5.1 ns at the slow corner aged, and the skew
over every sink of ``clk_core``, the SRAM clock pins and the ``clk_axi``
registers included, is at most 0.6 ns. Insertion delay is the latest
arrival at a sink in the functional mode, and skew is the spread of the
sinks' arrivals (the mean of early and late) in every mode and corner.
The ``clk_tref`` registers are not counted. The leaf limit of 8 loads
includes the tree builder's dummy loads.

9 Long-life grade
=================

A script reads the installed kit at build time and writes the grade that
the SDC and the flow read. Its settings are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slow corner (``slow_1p08V_125C``, maximum RC)
     - cells late 1.092 (5% OCV and 4% aging), early 0.95, nets 1.05 and 0.95
   * - fast corner (``fast_1p32V_m40C``, minimum RC)
     - unaged, cells and nets 1.05 and 0.95
   * - checks
     - setup and hold at the slow corner, hold at the fast corner
   * - uncertainty
     - setup 0.22 ns, hold 0.05 ns
   * - maximum transition
     - 0.6 ns on clock nets, 1.0 ns on data nets
   * - trunk rule
     - width and spacing of the technology LEF, doubled

The static IR-drop limit of 2% is shared between the levels, 1.5% in the
partition and 0.5% in the top.
