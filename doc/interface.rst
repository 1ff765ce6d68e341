=====================================
Dingo-Laysan demapper: interface
=====================================

1 Scope
=======

This document gives everything that is seen at the pins and registers of
``demapper`` and of its hardened partition ``client_partition``. A
testbench that drives the pins and reads the registers as written here
is a complete test of the block. The line formats that the ports carry
are defined in the specification, section 3.

2 Top-level ports
=================

2.1 Port list
-------------

The top's ports are listed below. Every output is driven from a register
through buffers only. Directions are seen from the block.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 133.865 MHz (7.470 ns)
   * - ``rst_core_n``
     - in
     - 1
     - 
     - core reset, active low
   * - ``otu_data``
     - in
     - 80
     - ``clk_core``
     - OTU2 stream, bit 79 first in time
   * - ``client<n>_data``
     - out
     - 40
     - ``clk_core``
     - client word of client n (n = 0 to 3), bit 39 first in time
   * - ``client<n>_valid``
     - out
     - 1
     - ``clk_core``
     - ``client<n>_data`` holds a new word in this cycle
   * - ``client<n>_freq``
     - out
     - 32
     - ``clk_core``
     - frequency word of client n, in units of 2\ :sup:`-32` words per core cycle
   * - ``clk_axi``
     - in
     - 1
     - 
     - register clock, ``clk_core`` divided by 2 (14.940 ns)
   * - ``rst_axi_n``
     - in
     - 1
     - 
     - register interface reset, active low
   * - ``s_axi_*``
     - 
     - 
     - ``clk_axi``
     - AXI4-Lite slave, 12-bit address, 32-bit data (2.3)
   * - ``clk_tref``
     - in
     - 1
     - 
     - time reference, 125 MHz (8.000 ns), asynchronous
   * - ``rst_tref_n``
     - in
     - 1
     - 
     - time reference reset, active low
   * - ``tref_sync``
     - in
     - 1
     - ``clk_tref``
     - epoch pulse, one ``clk_tref`` cycle high
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode, held 0 in operation
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, held 0 in operation
   * - ``scan_in``
     - in
     - 20
     - 
     - scan chain inputs (2.4)
   * - ``scan_out``
     - out
     - 20
     - 
     - scan chain outputs (2.4)

2.2 Client ports
----------------

A client word is presented for exactly one cycle with ``client<n>_valid``
high. Words leave at the pace of the client's numerically controlled
oscillator (NCO), a 32-bit phase accumulator ``A`` that adds the frequency
word ``F`` in every core cycle. The frequency word on ``client<n>_freq``
in cycle c is the value that the accumulator adds in cycle c, so an
external synthesizer that integrates the port value has the same phase as
the NCO. When ``A + F`` reaches 2\ :sup:`32` in cycle c (a wrap), the
client port shows the next word with ``client<n>_valid`` high in cycle
c + 2. The accumulator is 0 after reset, and ``client<n>_freq`` is the
client's ``NOMINAL_FREQ`` register until the loop first updates it.

The NCO phase at the clock edge that ends cycle c is the number of wraps
in cycles up to c plus ``A/2^32`` after that edge. The phase of a client
bit is the index of the wrap that sent its word plus its position in the
word divided by 40 (bit 39 is position 0). Wraps are counted up to and
including the word's own wrap, so bit 39 of a word reaches its phase
within its wrap cycle. These definitions set the phase
error of the specification, section 6.4.

While a client is disabled or in reset, ``client<n>_valid`` is 0,
``client<n>_data`` is 0 and the NCO still runs at ``NOMINAL_FREQ``. A word
sent while the buffer has no data for it is the replacement word
40'hAAAAAAAAAA (specification, section 6.6).

2.3 AXI4-Lite slave
-------------------

The slave follows the AXI4-Lite protocol with these ports: ``s_axi_awaddr``
(12), ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata`` (32),
``s_axi_wstrb`` (4), ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``
(2), ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr`` (12),
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata`` (32), ``s_axi_rresp``
(2), ``s_axi_rvalid`` and ``s_axi_rready``. There is no protection input.

The slave holds one write and one read at a time. The write address and
write data are accepted independently and in either order, and the
response follows once both are in. Address bits 1 and 0 are ignored. A
write changes only the bytes whose ``s_axi_wstrb`` bit is set. An address
that the register map does not list answers SLVERR (2'b10), reads 0 and
changes nothing. Every listed address answers OKAY, including writes to
read-only registers, which change nothing.

The response to a write follows 4 to 12 ``clk_axi`` cycles after both
halves are accepted, and the data of a read 4 to 12 cycles after its
address. The bench must not assume a fixed number. The window holds for SLVERR
answers too. It counts from the handshake edge to the first edge at
which the master samples ``s_axi_bvalid`` or ``s_axi_rvalid`` high.

When a read and a write are both waiting in the same ``clk_axi`` cycle,
the write is carried out first. A read that is accepted after a write's
response has been given returns the written value.

2.4 Scan
--------

Every flip-flop is on a scan chain. The chains are assigned to the scan
ports as listed below. ``scan_en`` high shifts every chain by one bit on
each rising edge of its clock. In ``shift`` mode all three clocks run at
25 MHz and the tester holds the three resets high.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - clock
   * - ``scan_in[4n+3:4n]``, ``scan_out[4n+3:4n]``
     - the four chains of ``u_client<n>``
     - ``clk_core``
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - two chains of the top
     - ``clk_core``
   * - ``scan_in[18]``, ``scan_out[18]``
     - one chain of the top
     - ``clk_axi``
   * - ``scan_in[19]``, ``scan_out[19]``
     - one chain of the top
     - ``clk_tref``

While ``scan_mode`` is high, every reset synchronizer passes its reset
input through, so a shifted zero never resets a chain, and the SRAM
enables are held off. In the RTL the scan outputs are tied low, and the
chains are stitched after placement. ``scan_mode`` and ``scan_en`` are
held 0 in the ``func`` mode.

3 Registers
===========

3.1 Access rules
----------------

Registers are 32 bits wide and word aligned. Unlisted bits read 0 and
ignore writes. The register types are listed below.

.. list-table::
   :header-rows: 1

   * - type
     - behaviour
   * - RW
     - read and write
   * - RO
     - read only, writes ignored
   * - W1C
     - sticky status, a write of 1 to a bit clears it
   * - WO
     - write action, reads 0
   * - RC
     - saturating counter, any write to its address sets it to 0

Every sticky bit and counter is kept in the ``clk_core`` domain. An event
in the same core cycle as a clearing write wins, so the bit stays set or
the counter ends at 1. Each AXI write takes effect in exactly one core
cycle. A register read returns the value in one core cycle, so a read that
meets a counter's step returns the old or the new value, and either is
correct.

3.2 Global registers
--------------------

The global registers are listed below, with their offsets and reset
values.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444C0101
     - block identifier, 0x444C0100 in release 1.0 and 0x444C0101 in
       revision 1.1
   * - 0x004
     - ``LINE_STATUS``
     - RO
     - 0
     - [0] ``in_frame``, [1] ``time_valid``
   * - 0x008
     - ``LINE_STICKY``
     - W1C
     - 0
     - [0] ``frame_lost``, [1] ``mfas_error``, [2] ``time_lost``, [3] ``epoch_seen``
   * - 0x00C
     - ``FRAME_OFFSET``
     - RO
     - 0
     - [6:0] bit offset of the frame in ``otu_data`` (0 to 79), valid while ``in_frame``
   * - 0x010
     - ``FAS_ERRORS``
     - RC
     - 0
     - [15:0] frames with an errored FAS while in frame, the one that ends the in-frame state included
   * - 0x014
     - ``NETWORK_TIME``
     - RO
     - 0
     - [19:0] network time in 8 ns units, [31] ``time_valid``
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software

``frame_lost`` is set when the aligner leaves the in-frame state.
``mfas_error`` is set when a frame's MFAS is not the previous one plus
1. ``time_lost`` is set when network time becomes invalid, and
``epoch_seen`` when an epoch is applied.

3.3 Client registers
--------------------

Each client n (0 to 3) has the registers below at 0x100 x (n + 1) plus
the offset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - type
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x2
     - [0] ``enable``, [1] ``loop_enable``
   * - 0x04
     - ``DELAY``
     - RW
     - 0x0C350
     - [22:0] programmed end-to-end delay D in ns (reset 50,000 ns), at most ``TRANSIT`` + 13,020 ns (a fill target of 250 words)
   * - 0x08
     - ``NOMINAL_FREQ``
     - RW
     - 0x757EFA3D
     - [31:0] starting frequency word
   * - 0x0C
     - ``LOOP_GAIN``
     - RW
     - 0x69
     - [3:0] ``kp_shift``, [7:4] ``ki_shift``
   * - 0x10
     - ``FILL_WINDOW``
     - RW
     - 0x30
     - [7:0] half width of the fill window in buffer words
   * - 0x14
     - ``INJECT``
     - WO
     - 
     - [31] go, [0] target (0 integrator, 1 frequency word), [2:1] copy (0 to 2, and 3 does nothing), [12:8] bit
   * - 0x18
     - ``STATUS``
     - RO
     - 0
     - [0] ``frame_lock``, [1] ``loop_locked``, [2] ``holdover``, [3] ``fill_alarm``,
       [4] ``delay_short`` (revision 1.1)
   * - 0x1C
     - ``STICKY``
     - W1C
     - 0
     - [0] ``frame_lost``, [1] ``timestamp_missing``, [2] ``gmp_crc_error``,
       [3] ``replacement_sent``, [4] ``integrator_disagree``,
       [5] ``frequency_disagree``, [6] ``holdover_entered``,
       [7] ``delay_short_seen`` (revision 1.1)
   * - 0x20
     - ``GMP``
     - RO
     - 0
     - [13:0] last good Cm, [20:16] last good CnD
   * - 0x24
     - ``FILL``
     - RO
     - 0
     - [8:0] buffer fill in 128-bit words
   * - 0x28
     - ``FREQ``
     - RO
     - ``NOMINAL_FREQ``
     - [31:0] frequency word in use (as on ``client<n>_freq``, which it may trail by one core cycle)
   * - 0x2C
     - ``PHASE_ERROR``
     - RO
     - 0
     - [15:0] last phase-detector value, signed, in 1/16 ns
   * - 0x30
     - ``TRANSIT``
     - RO
     - 0
     - [22:0] measured transit of the last good timestamp in ns

``INJECT`` acts only when bit 31 is written as 1 with ``s_axi_wstrb[3]``
set. It inverts the named bit of one copy once. The integrator has
``LOOP_WIDTH`` = 20 bits, so a bit index of 20 or more for the integrator
does nothing. The next voting cycle corrects the copy and sets the
matching disagreement bit.

``CONTROL``, ``DELAY``, ``NOMINAL_FREQ``, ``LOOP_GAIN`` and
``FILL_WINDOW`` take effect in the core cycle after the write. A change of
``DELAY`` or ``FILL_WINDOW`` while a client runs acts at its next
recentering. Clearing ``enable`` stops the client at once and empties its
buffer, but its ODU1 framer, GMP decoder and timestamp check go on, so a
disabled client still shows ``frame_lock`` and ``GMP`` and sets
``frame_lost``, ``timestamp_missing`` and ``gmp_crc_error``.
``DELAY`` should leave a fill target of at least 10 words, and a
smaller one is accepted with the outcome given in the specification,
section 6.8. A fill target above 250 words does not fit the buffer. The
placement then holds the fill at 250 words, so the client starts early,
the loop slows it until the writer drops words at the full buffer, and
``fill_alarm`` stays 1.

``delay_short`` (revision 1.1) warns that ``DELAY`` leaves a fill
target below 10 words. It is 1 while ``enable`` is 1, ``TRANSIT`` has
been measured since ``enable`` was last set, and ``DELAY`` is less than
``TRANSIT`` + 521 ns, so that (D - T) x 2.4576 / 128 is below 10 words.
A ``DELAY`` below ``TRANSIT`` is included. The bank samples ``TRANSIT``
into a register of its own in every core cycle, and the rules below read
that copy. The bank keeps the value that the copy held in the last core
cycle with ``enable`` at 0, and ``TRANSIT`` counts as measured from the
first core cycle with ``enable`` at 1 in which the copy holds another
value, until ``enable`` is cleared. The partition measures its first
transit at the placement, so ``delay_short`` rises no earlier than the
client's first placement, and it then warns before a recentering or the
next start takes the short ``DELAY``. One case differs. The partition
finishes a measurement about 51 core cycles after it starts, whatever
``enable`` does meanwhile, so when ``enable`` is cleared and set again
within that time the transit of the run before lands in ``TRANSIT``
after the new run has started and counts as measured. It is then a real
transit of the same client, a few microseconds old. A new run whose first
measured transit equals, to the nanosecond, the last one of the run
before is not counted as measured until ``TRANSIT`` changes, because the
partition gives the bank no strobe of its own.

The comparison with ``DELAY`` and the measured flag are registered before
they set ``delay_short``, because ``TRANSIT`` comes late from the
partition's pins. A write of ``DELAY`` therefore shows in ``STATUS`` in
the third core cycle after the bank takes it, and a new ``TRANSIT`` in
the third core cycle after it appears at the bank. A write that clears
``enable`` shows in the second core cycle. ``delay_short_seen`` is set in
the cycle in which ``delay_short`` rises, and follows the rules of the
other sticky bits. A core reset clears both bits, the bank's copy and the
kept transit, and the AXI and reference resets alone leave them as they
are.

``timestamp_missing`` is set for a timestamp that is absent, fails its
CRC or has not come 8,192 cycles after the previous one. A timestamp is
not taken, and does not set it, when the first client byte of its ODU1
frame arrived while network time was invalid, even if time is valid when
the timestamp is checked. A client enabled while time is invalid is
therefore placed on the timestamp of the second frame that begins in
valid time, and a holdover on invalid time ends on that timestamp too.

3.4 Shared resources
--------------------

The following table states the outcome wherever two requests meet on one
register or resource.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - clearing write and event on one sticky bit, same core cycle
     - the bit stays 1
   * - clearing write and count on one counter, same core cycle
     - the counter reads 1 afterwards
   * - read and write waiting in the same ``clk_axi`` cycle
     - the write goes first
   * - read of a register that the core updates in the same cycle
     - either value, order free
   * - ``INJECT`` and a loop update in the same cycle
     - the flip lands after the update, and the next cycle's vote corrects it
   * - buffer write and read of one SRAM word
     - never happens (specification, section 6.6)
   * - network time becomes valid inside an ODU1 frame, after its first client byte
     - that frame's timestamp is not taken and ``timestamp_missing`` stays 0, and the next two frames give the placement or end the holdover

4 Resets
========

4.1 Reset rules
---------------

The three resets are asserted low and may be asserted at any time, each
alone or together. In the ``clk_core`` and ``clk_axi`` domains both the
assertion and the release pass a two-stage synchronizer of that clock, so
every register changes only at its own clock edge and the paths between
the two domains stay timed during reset. The ``clk_tref`` domain is reset
asynchronously and released through a two-stage synchronizer. Each
partition synchronizes ``rst_core_n`` again, and each copy of the
triplicated loop state has its own synchronizer.

Each clock runs during its reset. The minimum lengths are listed below.
A shorter pulse may be ignored or act in full, never in part.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - two synchronizer stages at the top and two in each partition, and the register bus pipeline
   * - ``rst_axi_n``
     - 8 ``clk_axi`` cycles
     - two synchronizer stages and the handshake registers
   * - ``rst_tref_n``
     - 8 ``clk_tref`` cycles
     - release synchronizer, and at least three core cycles for the core side to see it

4.2 One domain in reset
-----------------------

The following table states what each reset does while the other domains
run.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_core_n``
     - Every core register returns to its reset value, including all registers of 3.2 and 3.3. Clients stop, time becomes invalid until the next epoch, and the AXI slave accepts nothing while the core is in reset. An access that was accepted before answers SLVERR with read data 0.
   * - ``rst_axi_n``
     - The AXI slave returns to idle and drops any response it holds. Register contents are kept. A write that had reached the core side completes, and one that had not is lost whole.
   * - ``rst_tref_n``
     - The reference count restarts. Network time becomes invalid, and every client holds over, until a ``tref_sync`` pulse launched at the second or a later ``clk_tref`` edge that samples ``rst_tref_n`` high. A pulse launched at the first such edge is ignored.

No port accepts a transfer while the logic behind it is in reset. The AXI
ready outputs are driven low at the first ``clk_axi`` edge that sees
either the AXI or the core reset. On a channel that holds no access they
are driven high again at the later of two ``clk_axi`` edges, the fourth
edge that samples ``rst_axi_n`` high and the first edge at least five
``clk_core`` cycles after the first ``clk_core`` edge that samples
``rst_core_n`` high. The master first samples them high at the next
``clk_axi`` edge. An access presented while the readies are low waits for
them. A write counts as accepted when its second half is accepted. A half
taken before a core reset is held through it, and the write then
completes normally. An access cut off by a core reset answers SLVERR 5 to
8 cycles after it was accepted, while a reset of the minimum length still
holds the core. A shorter ``rst_core_n`` pulse that acts is seen by the
AXI slave as well, so an access that it cuts off answers SLVERR and
changes nothing, and no access is carried out twice.

5 Partition ports
=================

The ports of ``client_partition`` are listed below. Every input is
captured by a register and every output driven by one, with only buffers
between the pins and those registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset (from the top's synchronizer)
   * - ``trib_data``
     - in
     - 24
     - up to three ODU1 bytes, the earliest in bits 23:16
   * - ``trib_count``
     - in
     - 2
     - number of valid bytes in ``trib_data``, left aligned
   * - ``time_count``
     - in
     - 20
     - network time in 8 ns units since the epoch, modulo 2\ :sup:`20`
   * - ``time_valid``
     - in
     - 1
     - network time is valid
   * - ``cfg_enable``
     - in
     - 1
     - ``CONTROL.enable``
   * - ``cfg_loop_enable``
     - in
     - 1
     - ``CONTROL.loop_enable``
   * - ``cfg_delay``
     - in
     - 23
     - ``DELAY``
   * - ``cfg_nominal_freq``
     - in
     - 32
     - ``NOMINAL_FREQ``
   * - ``cfg_kp_shift``, ``cfg_ki_shift``
     - in
     - 4, 4
     - ``LOOP_GAIN``
   * - ``cfg_fill_window``
     - in
     - 8
     - ``FILL_WINDOW``
   * - ``cfg_inject``
     - in
     - 1
     - one-cycle pulse of ``INJECT.go``
   * - ``cfg_inject_target``, ``cfg_inject_copy``, ``cfg_inject_bit``
     - in
     - 1, 2, 5
     - ``INJECT`` fields
   * - ``sts_frame_lock``, ``sts_loop_locked``, ``sts_holdover``, ``sts_fill_alarm``
     - out
     - 1 each
     - ``STATUS`` bits
   * - ``sts_frame_lost``, ``sts_timestamp_missing``, ``sts_gmp_crc_error``, ``sts_replacement_sent``, ``sts_integrator_disagree``, ``sts_frequency_disagree``, ``sts_holdover_entered``
     - out
     - 1 each
     - one-cycle event pulses for ``STICKY``
   * - ``sts_cm``, ``sts_cnd``
     - out
     - 14, 5
     - ``GMP``
   * - ``sts_fill``
     - out
     - 9
     - ``FILL``
   * - ``sts_freq``
     - out
     - 32
     - ``FREQ``, a copy of ``client_freq`` on the south edge
   * - ``sts_phase_error``
     - out
     - 16
     - ``PHASE_ERROR``
   * - ``sts_transit``
     - out
     - 23
     - ``TRANSIT``
   * - ``client_data``, ``client_valid``, ``client_freq``
     - out
     - 40, 1, 32
     - client port, as 2.2
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's four chains

All partition pins are on the south edge except ``client_data``,
``client_valid`` and ``client_freq``, which leave on the north edge.
