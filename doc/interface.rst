Garpike-ECD interface
=====================

This document gives what is seen at the chip's pins, at the partition's ports
and in the registers, so that you can drive and check the design from it. The
arithmetic behind the results is in :doc:`specification`.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - ``core_clk``
     - core clock, 156.25 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``adcN_clk`` (N = 0 to 3)
     - in
     - ``adcN_clk``
     - clock forwarded by ADC N, 100 MHz
   * - ``adcN_data[13:0]``
     - in
     - ``adcN_clk``
     - sample, two's complement, sampled on the rising edge
   * - ``adcN_frame``
     - in
     - ``adcN_clk``
     - high with the sample of channel 0
   * - ``pwm_sync``
     - in
     - async
     - PWM period sync from the switching amplifier, rising edge
   * - ``spi_sclk``
     - in
     - ``spi_sclk``
     - SPI clock, 25 MHz at most
   * - ``spi_cs_n``
     - in
     - async
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out, changes on the rising edge
   * - ``out_clk``
     - out
     - ``out_clk``
     - output bus clock, core clock divided by two
   * - ``out_data[7:0]``
     - out
     - ``out_clk``
     - output bus, changes with the rising edge of ``out_clk``
   * - ``test_mode``
     - in
     - static
     - test mode: scan and test clocking
   * - ``scan_en``
     - in
     - static
     - scan shift enable, in ``test_mode`` only

In ``test_mode``, scan chain k enters on ``adc(k/2)_data[k%2]`` and leaves on
``out_data[k]``, and every clock domain runs on ``core_clk``.

ADC ports
---------

A port samples ``adcN_data`` and ``adcN_frame`` on every rising edge of
``adcN_clk`` while it is enabled. The marker is high with channel 0, and the
seven samples after it are channels 1 to 7.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - port disabled or in reset, or its partition in reset
     - every sample is dropped
   * - port enabled
     - samples are dropped until the first marker, which is channel 0
   * - marker while the port expects channel 1 to 7 (early)
     - frame error bit set; the marker's sample and the samples after it
       are dropped up to the next marker
   * - no marker where channel 0 is expected (missing or late)
     - frame error bit set; samples are dropped up to the next marker
   * - FIFO full
     - the sample is dropped and the overflow bit set; the port then drops
       samples up to the next marker
   * - first sample sent after any of the drops above
     - sent with ``smp_gap`` high
   * - sample of channel 0 next in the FIFO fewer than 8 - c core cycles
       after the last sample sent, which was of channel c
     - held in the FIFO until then, so every sample reaches the partition at
       least 8 core cycles after the previous sample of its channel

The frame error and overflow bits are sticky and are cleared by writing 1.
A sample enters the FIFO on the next edge of ``adcN_clk``, so the last sample
before the clock stops waits until it resumes. The core side reads one sample
per core cycle apart from that hold, so the FIFO fills only while the core
clock is stopped. With a marker every eight samples, a sample is held only
while the FIFO drains after such a stop, and the hold can then fill the FIFO
again, which is reported and handled as an overflow.

SPI
---

The SPI slave uses mode 0. ``spi_mosi`` is sampled on the rising edge of
``spi_sclk``. ``spi_miso`` changes on the rising edge after the master has
sampled it, and its first bit is driven from the falling edge of ``spi_cs_n``.
A frame is 48 bits, most significant bit first.

.. list-table::
   :header-rows: 1

   * - MOSI bits
     - Field
   * - 47
     - 1 for a write, 0 for a read
   * - 46:32
     - word address
   * - 31:0
     - write data (ignored for a read)

.. list-table::
   :header-rows: 1

   * - MISO bits
     - Field
   * - 47
     - done: the access of the previous frame has completed
   * - 46
     - error: the previous access failed
   * - 45:32
     - zero
   * - 31:0
     - read data of the previous access when it was a read, else zero

The access is issued after the 48th rising edge of the frame. A write of
``CONTROL`` takes effect on the fifth rising edge of ``core_clk`` after that
edge, because the request reaches the core clock through a two-stage
synchronizer. A frame with fewer than 48 edges issues nothing. Edges after the 48th are ignored. The
response of a frame belongs to the access of the frame before it. When done
is clear, the access is still running, and the frame that read that response
issues nothing, so a running access is never overwritten. You then repeat the
frame to fetch the response and to issue your access. Every access completes
within 300 core cycles (about 2 us). Keep ``core_clk`` running while you send
frames, because the response is updated on it. After reset the response
reads done set, error clear and data zero.

Between frames, ``spi_cs_n`` must stay high for at least two SPI periods
(80 ns), and from the falling edge of ``spi_cs_n`` to the first rising edge of
``spi_sclk`` at least two SPI periods (80 ns), because the response is
updated until 3 core cycles after ``spi_cs_n`` falls.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x0100 to 0x017F
     - weight memory: 0x0100 + 2i for the lower half of word i, 0x0101 + 2i
       for the upper half
   * - 0x1000 + 0x1000p to 0x1FFF + 0x1000p
     - partition p (p = 0 to 3), ``cfg_addr`` = address bits 11:0
   * - others
     - complete with the error bit set; reads return 0xDEAD0000

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0xECD00100
   * - 0x001
     - ``CONTROL``
     - RW
     - 3:0 port enable N, 7:4 port reset N, 11:8 partition reset p, 12
       weights loaded, 14:13 weight set, reset 0x00000000
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 3:0 frame error N, 7:4 overflow N, 8 weight write dropped, 9 BIST
       refused, 10 an access completed with the error bit (sticky, write 1 to
       clear); 16 BIST busy, 17
       BIST done (read only)
   * - 0x003
     - ``PWM_STEP``
     - RW
     - 23:0 phase step per core cycle, 2^24 over the PWM period in core
       cycles; reset 0
   * - 0x004
     - ``PWM_PHASE``
     - RO
     - 23:0 phase accumulator, 24 late. The accumulator restarts at 0
       within 3 core cycles of each rising edge of ``pwm_sync`` and adds
       ``PWM_STEP`` every core cycle. Where it would pass full scale it holds
       0xFFFFFF with bit 24 (late) set until the next edge.
   * - 0x005
     - ``BIST_START``
     - WO
     - write 1 to bit 0 to start BIST on all 13 SRAMs
   * - 0x006
     - ``BIST_RESULT``
     - RO
     - 3j+s fail of SRAM s of partition j (0 carrier, 1 segment, 2
       temperature), 12 fail of the weight memory
   * - 0x007
     - ``AXIS_COUNT``
     - RO
     - 31:0 axis words sent since reset
   * - 0x008
     - ``SCRATCH``
     - RW
     - 31:0 free for software, reset 0

Bits outside the listed fields read 0 and ignore writes. A write to a
read-only register is ignored and completes without error. Unlisted top
registers read 0 and ignore writes. A port reset also clears
that port's frame error and overflow bits. In ``test_mode`` the port and
partition resets of ``CONTROL`` are blocked, so that shifting the register
cannot reset a domain.

Weight memory
~~~~~~~~~~~~~

Word i (i = 0 to 63) is at ``{set[1:0], axis[3:0]}``. A write of the upper
half (odd address) goes to a holding register. A write of the lower half (even
address) commits the holding register and the lower half as one 64-bit word,
so an axis never reads a torn word. A read of an upper half returns the stored
word, not the holding register. The write is posted: it completes at once and
reaches the SRAM in the first cycle in which the transform does not read. If
no such cycle comes within 256 cycles, the write is dropped and ``STATUS`` bit
8 is set. A read waits for a free cycle in the same way.

Outcomes of colliding requests
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to a table while the pipeline reads it
     - the write waits in its buffer for the first cycle with no pipeline
       read, at most 256 cycles, else it is dropped with the table's error
       bit set
   * - carrier-table write while samples arrive every cycle
     - dropped after 256 cycles with ``P_STATUS`` bit 0 set
   * - second write to the same table while one is pending
     - the access waits for the first to be written or dropped, then posts
   * - upper half written, then a pipeline read, then lower half
     - the pipeline reads the old whole word until the lower-half write lands
   * - coefficient or phase write while that channel's update is in flight
     - the written value replaces that update's result; other taps keep
       theirs; the access completes within 8 cycles
   * - coefficient or phase write with no update in flight
     - applied at once
   * - weight set changed during a period
     - taken at the next read of a plane that was read before, or that finds
       no lower-numbered plane read, since the last take (every read of
       plane 0 takes it), so one period uses one set
   * - access to a partition in reset
     - completes at once with the error bit, the write dropped, reads
       0xDEAD0000
   * - access to a partition while ``STATUS`` bit 16 (BIST busy) is set
     - completes at once with the error bit, the write dropped, reads
       0xDEAD0000
   * - BIST start while a port is enabled, a sample is in flight, BIST is
       busy or a partition is in reset
     - refused, ``STATUS`` bit 9 set, nothing else changes
   * - partition reset during BIST
     - that partition's BIST ends with its three fail bits set
   * - weight-memory access while ``STATUS`` bit 16 (BIST busy) is set
     - completes at once with the error bit, write dropped, reads 0xDEAD0000
   * - weight-memory read while a posted write is pending
     - waits for the write, at most 256 cycles, then completes with the error
       bit and 0xDEAD0000
   * - framer FIFO (16 words) full
     - the axis word is dropped
   * - FIFO full
     - sample dropped, overflow bit set, next sample sent carries
       ``smp_gap``

Partition ports
---------------

Every partition port is on its spine edge, and every input and output is
registered inside the partition, the test inputs aside.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``core_clk``
     - in
     - core clock, gated at the top
   * - ``rst_n``
     - in
     - reset, low active, asserted asynchronously and released on the core
       clock at the top
   * - ``part_id[1:0]``
     - in
     - the partition's place, tied at the top; sets the reset window end
   * - ``smp_valid``
     - in
     - a sample is present
   * - ``smp_channel[2:0]``
     - in
     - its channel
   * - ``smp_data[13:0]``
     - in
     - the sample
   * - ``smp_gap``
     - in
     - first sample after a discontinuity
   * - ``pwm_phase[9:0]``
     - in
     - top bits of the PWM phase
   * - ``period_valid``
     - out
     - the frame count runs: out of reset, not in BIST and not waiting for
       alignment
   * - ``period_zero``
     - out
     - the frame count runs and the last sample received was of frame 0
   * - ``period_last``
     - out
     - the frame count runs and the last sample received was of frame M-1
   * - ``period_late``
     - out
     - the frame count runs and the last sample received was of channel 4
       to 7
   * - ``ref_valid``
     - in
     - a period reference is running (``period_valid`` of this partition's
       reference)
   * - ``ref_zero``
     - in
     - ``period_zero`` of this partition's reference
   * - ``ref_last``
     - in
     - ``period_last`` of this partition's reference
   * - ``ref_late``
     - in
     - ``period_late`` of this partition's reference, or part of a command
       where the top knows the pair's relation
   * - ``cfg_valid``
     - in
     - an access is requested; held with its fields until ``cfg_ready``
   * - ``cfg_write``
     - in
     - 1 for a write
   * - ``cfg_addr[11:0]``
     - in
     - register address
   * - ``cfg_wdata[31:0]``
     - in
     - write data
   * - ``cfg_ready``
     - out
     - high for one cycle when the access completes
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid with ``cfg_ready``
   * - ``cfg_error``
     - out
     - the access failed, valid with ``cfg_ready``
   * - ``res_valid``
     - out
     - a channel result is present
   * - ``res_channel[2:0]``
     - out
     - its channel
   * - ``res_data[23:0]``
     - out
     - the linearized position z
   * - ``res_good``
     - out
     - the result is usable (tables loaded, window whole, phase locked)
   * - ``bist_start``
     - in
     - one-cycle pulse that starts BIST of the partition's SRAMs
   * - ``bist_done``
     - out
     - high from the end of BIST until the next start or reset
   * - ``bist_fail[2:0]``
     - out
     - fail of the carrier, segment and temperature SRAM, valid with
       ``bist_done``
   * - ``test_mode``
     - in
     - clock gates forced on
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - scan chain outputs

A ``cfg_*`` access completes within 300 cycles. The master holds
``cfg_valid`` and the fields until ``cfg_ready``, and drops ``cfg_valid`` in
the cycle after it. The partition takes a new request only after it has seen
``cfg_valid`` low.

The ``period_*`` outputs show the effect of a sample on the frame count three
cycles after the sample is at the ports. A sample of channel 0 that finds the
count waiting, or that carries ``smp_gap``, is aligned with the ``ref_*``
inputs at the ports 5 cycles after the sample, as the specification's period
reference section gives. A decision that starts the count raises
``period_valid`` 8 cycles after the noted sample. The top drives each
partition's ``ref_*`` from registers, with the bits of its reference, which
the specification's Pair relation section chooses. The 5 cycles count the
registers on both sides of the ports, so the top must pass the bits through
exactly its boundary and reference registers. The top sends a command in
place of the reference's bits where it knows the pair's relation:
``ref_zero`` alone takes frame 0, ``ref_zero`` with ``ref_late`` takes frame
1, and neither waits, always with ``ref_valid`` high and ``ref_last`` low. It
also holds a waiting partition with ``ref_valid`` high and the other bits low
while another one starts alone. The partition decides from the four bits as
before.

Between results, ``res_channel``, ``res_data`` and ``res_good`` hold the last
result, and ``cfg_rdata`` and ``cfg_error`` hold the last response. Every
output is low after reset, except ``scan_out``, which follows the last flop
of its scan chain and carries no meaning outside scan shift.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``P_ID``
     - RO
     - 0xECD10000 + ``CANCEL_TAPS``
   * - 0x001
     - ``P_CONTROL``
     - RW
     - 0 adapt, 1 track, 2 tables loaded; reset 0
   * - 0x002
     - ``P_STATUS``
     - RO, W1C
     - 0 table write dropped, 1 table read timed out (sticky, write 1 to
       clear); 8 carrier, 9 segment, 10 temperature write pending (read only)
   * - 0x003
     - ``P_STEP``
     - RW
     - 3:0 canceller step shift mu; reset 8
   * - 0x004
     - ``P_PERIOD``
     - RW
     - 10:0 M, frames per carrier period; a value below 16 is taken as 16
       and above 1024 as 1024, and reads back as taken; reset 64
   * - 0x005
     - ``P_WINDOW_END``
     - RW
     - 9:0 E, the frame in which windows end; reset 16 ``part_id`` + 15, set
       to (``part_id`` + 1) * floor(M / 4) - 1 by a write of ``P_PERIOD``
   * - 0x006
     - ``P_LOOP_GAIN``
     - RW
     - 4:0 g; reset 12
   * - 0x007
     - ``P_LOCK_LIMIT``
     - RW
     - 15:0 L; reset 0x0100
   * - 0x008 + c
     - ``P_TEMP_INDEX``
     - RW
     - 4:0 t(c); reset 0
   * - 0x010 + c
     - ``P_PHASE``
     - RW
     - 15:0 th(c); reset 0
   * - 0x018 + c
     - ``P_I``
     - RO
     - 26:0 In of channel c's last dump, sign-extended
   * - 0x020 + c
     - ``P_Q``
     - RO
     - 26:0 Qn of channel c's last dump, sign-extended
   * - 0x040 + 16c + k
     - ``P_COEF``
     - RW
     - 15:0 w(c, k), sign-extended on read; k of ``CANCEL_TAPS`` or more
       reads 0 and ignores writes
   * - 0x100 + a
     - ``P_CARRIER``
     - RW
     - carrier table word a
   * - 0x200 + 2a
     - ``P_SEGMENT_LO``
     - RW
     - bits 31:0 of segment word a; a write commits the whole word
   * - 0x201 + 2a
     - ``P_SEGMENT_HI``
     - RW
     - bits 63:32 of segment word a; a write goes to the holding register
   * - 0x400 + a
     - ``P_TEMPERATURE``
     - RW
     - temperature table word a

Bits outside the listed fields read 0 and ignore writes. Addresses not
listed read 0 and ignore writes. A write of ``P_PERIOD`` or ``P_WINDOW_END``
stops the frame count at 0 until it is aligned again to the period
reference, and breaks the window in progress of every channel, as the
specification's demodulator section gives. A write of ``P_PERIOD`` completes
after the partition has derived q and rm, about 20 cycles, and the count
waits at least that long. It also loads ``P_WINDOW_END`` with its default for
the new M, and a later write of ``P_WINDOW_END`` overrides it. After a write
of ``P_PERIOD`` or ``P_WINDOW_END``, no sample of channel 0 is noted until
the write completes. ``P_WINDOW_END`` reads back the value loaded, and a
value of M or more acts as M-1. A write of ``P_LOOP_GAIN`` takes effect
between two phase updates, never inside one. A dump uses the new g when its
sample is at the ports no earlier than 5 cycles before the first cycle of the
write's ``cfg_valid``, and the old g otherwise. Samples in the pipeline when
``P_CONTROL`` is written may see the old or the new value of each bit.

A read of ``P_SEGMENT_HI`` returns the upper half of the stored word, not the
holding register, and one holding register serves every segment address. A
table write is posted and completes within 3 cycles at the partition ports.
A table read that times out returns 0 with ``cfg_error``. During the
partition's BIST a ``cfg_*`` access completes within 3 cycles at the
partition ports with ``cfg_error``, the write dropped and a read returning
0xDEAD0000. A BIST start drops a pending table write without setting the
error bit, and clears the tables-loaded bit at once. ``bist_fail`` reads 0
until ``bist_done`` is high. The test inputs ``test_mode``, ``scan_en`` and
``scan_in`` are not registered, because ``test_mode`` drives the clock gates
directly. After reset, software loads the tables, sets the tables-loaded
bit, and then enables the port.

Output bus
----------

``out_clk`` runs at half the core clock whenever ``core_clk`` runs and the
chip is out of reset. It is low while ``rst_n`` is low and starts within 3
core cycles after ``rst_n`` rises. Every ``out_clk`` period carries one byte. Packets are as the specification's
framer section gives them, and idle bytes are 0x00. A receiver takes a byte
with bit 7 set as a header and the next four bytes as its data.
