Garpike-ECD specification
=========================

Garpike-ECD demodulates 32 eddy-current displacement probes for an active
magnetic bearing controller. Four external ADCs each send eight interleaved
probe channels on a 14-bit port. The chip cancels the switching-amplifier
ripple on every sample, demodulates each probe against the carrier, linearizes
it, forms 16 bearing axes from the probes of eight bearing planes, and sends
the axes on an 8-bit source-synchronous output bus. Software configures the
chip and loads its tables over SPI.

The chip is built in IHP SG13G2 at 156.25 MHz (6.4 ns) as two levels. The
channel partition ``ecd_part`` serves one ADC port and is hardened once and
placed four times. The chip top ``ecd_chip`` holds the pad ring, the ADC ports
with their clock-crossing FIFOs, the PWM phase, the axis transform, the output
framer, the SPI registers and the BIST controller. The ports and registers are
specified in :doc:`interface`. This document gives the data flow, the
arithmetic, the clocking, the floorplan and the budgets.

Data flow
---------

Every unit accepts one sample per core cycle without a stall, so no unit has a
ready signal. While the clocks run, only the ADC port holds a sample back,
and only to keep two samples of one channel at least 8 core cycles apart
(see `Per-channel state`_).

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ADC port (4)
     - top
     - Captures ``adcN_data`` and ``adcN_frame`` on ``adcN_clk``, numbers the
       channels from the frame marker and writes an asynchronous FIFO of
       depth 8.
   * - PWM phase
     - top
     - Synchronizes ``pwm_sync`` and runs the 24-bit phase accumulator whose
       top 10 bits reach every partition.
   * - Canceller
     - partition
     - Sign-error LMS ripple canceller with ``CANCEL_TAPS`` taps per channel.
   * - Demodulator
     - partition
     - Mixes with the carrier table, integrates I and Q over one carrier
       period and tracks each channel's phase.
   * - Linearizer
     - partition
     - Per-channel cubic from the segment table, then gain and offset from
       the temperature table.
   * - Transform
     - top
     - Forms two axes from the four probes of each bearing plane with weights
       from the weight memory.
   * - Framer
     - top
     - Packs axis words into packets on ``out_data`` with ``out_clk``
       forwarded.
   * - SPI registers
     - top
     - SPI mode 0 slave reaching the top's registers, the weight memory and
       the four partitions' ``cfg_*`` buses.
   * - BIST
     - both
     - March C- on every SRAM at core clock, started and read over SPI.

Channels reach a partition in the order 0 to 7. A frame is one sample of each
channel, and the carrier period is M frames, so every integration window that
is not broken (see `Demodulator`_) holds exactly M samples of each channel.

Number formats
--------------

Every value is two's complement unless it is called unsigned. ``>>>`` is an
arithmetic shift right (floor). Two rounding operators are used.

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >>> s`` for s > 0, and v for s = 0.
* ``sym(v, s)`` rounds the magnitude and keeps the sign: ``rnd(v, s)`` for
  v >= 0 and ``-rnd(-v, s)`` for v < 0. Because ``sym(-v, s) = -sym(v, s)``,
  an update and its negative cancel exactly.

``satN(v)`` clamps v to the N-bit signed range. ``sat16s(v)`` clamps to
-32767 to 32767, a range that is symmetric about zero.

Canceller
---------

The reference of tap k (k = 0 to T-1, T = ``CANCEL_TAPS``) is a zero-mean
triangle of the PWM phase, shifted by k/(2T) of a PWM period:

.. code-block:: text

   shift(k) = floor(k * 512 / T)
   p        = (pwm_phase + shift(k)) mod 1024
   r(k)     = 2p - 511       for p < 512
              1535 - 2p      for p >= 512

``r(k)`` lies in -511 to 511 and its sum over a period is zero. The taps span
half a period, so the references are independent for every tap count, and at
two taps they are in phase and in quadrature.

Each channel c has its own coefficient ``w(c, k)`` per tap, 16 bits signed with
two fraction bits in sample units. For a sample x (14 bits signed) of channel
c, with the PWM phase that arrived with it:

.. code-block:: text

   e     = rnd(sum over k of w(c,k) * r(k), 11)
   y     = sat16(x - e)
   w'    = sat16s(w(c,k) + sign(y) * sym(g * r(k), mu + 4))    when adapting
   w'    = w(c,k)                                              when not adapting

``sign(y)`` is +1, 0 or -1. ``mu`` is the step shift (0 to 15). y is the
cancelled sample, and it is also the error that the update uses.

g is the step gain of the tap count, ``g = floor((64 + T) / (2T))``, which is
32/T rounded to the nearest integer. Its values are listed in the table below.
Two taps have g = 16, so their step is exactly ``sym(r(k), mu)``. The gain is
fixed when the design is built. The hardware takes its power-of-two factor off
the shift and multiplies by the odd rest (at most 11), so no divider is
needed.

One update moves the estimate e by about

.. code-block:: text

   delta = T * g * mean(r^2) / (16 * 2048 * 2^mu) = 85 * (T * g / 32) / 2^mu

in sample units, with ``mean(r^2) = 87,381``. Because T * g / 32 lies between
0.94 and 1.13, delta is about the same at every tap count (2.7 LSB at
mu = 5). Without the gain it would be T/2 times the two-tap value, since
every tap adds its own step to the estimate.

Residual
~~~~~~~~

The residual is the rms of y without the probe signal, as a fraction of the
rms of the ripple. You can estimate it from three terms: the fit that the
references allow, the harmonics that the update has not yet learned, and the
jitter that the step leaves.

A triangle holds only odd harmonics, and harmonic h has an amplitude in
proportion to 1/h^2, so its power falls as 1/h^4. The fundamental holds
96/pi^4 (98.55%) of the power, and the harmonics together hold 1.45%, which
is 0.120 of the ripple rms. The T references and their negatives are 2T
copies of one triangle, 1/(2T) of a period apart to within one phase step. Their span therefore
contains a triangle ripple delayed by any multiple of 1/(2T) exactly. For a
delay d between these points, harmonics whose orders agree modulo 2T, or add
up to a multiple of 2T, share one gain and phase in the span, so only one of
them can be placed right. When the probe signal is much larger than the
residual, the sign-error update settles near the least-squares fit, which
follows the fundamental.

With two taps the references are in phase and in quadrature. A harmonic of
order 4m - 1 or 4m + 1 then gets the phase of the fundamental, or its
opposite, instead of its own, which is wrong by 2|sin(4 pi m d)| of its
amplitude. At d = 1/8 the third and fifth harmonics come out with the wrong
sign, and so do the 11th and 13th, while the 7th and 9th are right. The error
power is
4 (3^-4 + 5^-4 + 11^-4 + 13^-4 + ...) / (pi^4 / 96) = 0.055 of the ripple,
so two taps leave 0.235 of the ripple rms at best (0.234 by least squares,
which gives up a little of the fundamental). At delays of 0 and 1/4 the two
references form the ripple exactly, and the harmonics are learned together
with the fundamental.

From three taps on, the span can follow the harmonics separately, and at the
delays between its points the harmonics that it misses are small. The error
at the worst delay of the test falls to 0.143 at three taps and to 0.065 or
less from five taps, and it is zero at four and eight taps. Those separate
directions, however, carry only the harmonics' power, and the third harmonic
has 1/81 of the fundamental's, so the update learns them about 80 times more
slowly than the fundamental. Within the test's run they are mostly not
learned, and up to 0.120 of the ripple stays.

The jitter comes from the step. In the test the probe signal is larger than
the residual, so sign(y) follows the probe's sign for about half a carrier
period at a time, and the estimate walks in one direction for many updates
before it is pulled back. The walk is a number of steps, so it is in
proportion to delta. With two taps and delays of 0 and 1/4, where the fit is
exact, the test leaves 54 to 85 LSB rms (0.066 to 0.077 of the ripple). That
is 20 to 32 delta, and 30 delta is taken for the estimate.

The canceller test of the partition testbench sets mu = 5 and M = 64, and
places triangle ripple of 2,000 LSB (channel 0) down to 1,300 LSB (channel 7)
at delays of 0, 1/8, 1/4 and 3/8 of a PWM period under a 600 LSB probe
signal. Its smallest ripple is 750 LSB rms, which gives the largest jitter
term. The estimate combines the larger of the fit error and the unlearned
harmonics with the jitter, as a root sum of squares.

.. list-table::
   :header-rows: 1

   * - T
     - g
     - delta at mu = 5 (LSB)
     - Fit error at the worst delay
     - Unlearned harmonics
     - Jitter, 30 delta at 750 LSB rms
     - Estimate
     - Test result
     - Bound
   * - 2
     - 16
     - 2.67
     - 0.234
     - none
     - 0.107
     - 0.257
     - 0.259
     - 0.3
   * - 3
     - 11
     - 2.75
     - 0.143
     - 0.120
     - 0.110
     - 0.180
     - 0.160
     - 0.3
   * - 4
     - 8
     - 2.67
     - 0
     - 0.120
     - 0.107
     - 0.161
     - 0.148
     - 0.2
   * - 5
     - 6
     - 2.50
     - 0.065
     - 0.120
     - 0.100
     - 0.156
     - 0.150
     - 0.2
   * - 6
     - 5
     - 2.50
     - 0.049
     - 0.120
     - 0.100
     - 0.156
     - 0.148
     - 0.2
   * - 7
     - 5
     - 2.92
     - 0.039
     - 0.120
     - 0.117
     - 0.168
     - 0.142
     - 0.2
   * - 8
     - 4
     - 2.67
     - 0
     - 0.120
     - 0.107
     - 0.161
     - 0.143
     - 0.2
   * - 9
     - 4
     - 3.00
     - 0.027
     - 0.120
     - 0.120
     - 0.170
     - 0.143
     - 0.2
   * - 10
     - 3
     - 2.50
     - 0.023
     - 0.120
     - 0.100
     - 0.156
     - 0.147
     - 0.2

Two taps get the looser bound because their fit error alone is larger than
0.2. Three taps keep it because their fit error and jitter leave little
margin under 0.2. The jitter term grows with delta, so if you raise the step
(a smaller mu) you raise the residual at every tap count. Without the gain,
delta at eight taps would be 10.7 LSB, four times as large, and the jitter
term alone would exceed the bound.

Demodulator
-----------

The carrier table holds cosine in bits 31:16 and sine in bits 15:0 of each of
its 256 words, 16 bits signed each (32767 stands for +1). Phases are 16 bits
per turn.

The carrier phase of frame f (f = 0 to M-1) is ``floor(f * 65536 / M)``. It is
built without a divider in the pipeline: with ``q = floor(65536 / M)`` and
``rm = 65536 mod M``, each frame adds q to the phase and rm to a remainder, and
a remainder of M or more is reduced by M while the phase takes one more step.
M frames then advance the phase by exactly one turn for every M. The partition
derives q and rm itself when M is written.

For a cancelled sample y of channel c in frame f, with the channel phase
``th(c)``:

.. code-block:: text

   a     = (phase(f) + th(c)) bits 15:8                  table address
   cos, sin from the table word at a
   I(c) += rnd(y * cos, 15)
   Q(c) += rnd(y * sin, 15)

A frame starts with the sample of channel 0, and every sample belongs to
the frame that the count holds once the sample is taken. The count therefore
steps at each sample of channel 0 and holds through channels 1 to 7. After
reset, BIST, a write of M or E, or a sample gap (see `Sample gaps`_), the
count stops at 0 and waits, and the window in progress is marked broken. A
reset clears I and Q. After BIST, a write of M or E or a sample gap they are
not cleared. While the count waits, samples are still
integrated, but no channel is dumped. The count starts again at a later
sample of channel 0, aligned to the period reference as given below. After a
write of M, the count waits at least until q and rm of the new M are in
place.

I and Q are 27-bit accumulators that wrap. The window of every channel ends in the frame
``f = E``, where E is the window-end register (taken as M-1 when it is M or
more). On the sample of channel c in frame E, the sample's own products are
added, and then the channel is dumped:

.. code-block:: text

   s       = 10 - floor(log2 M)                          0 for M = 1024, 6 for M = 16 to 31
   In      = sat27(I(c) << s)
   Qn      = sat27(Q(c) << s)
   th(c)  -= sym(Qn, g)              wraps at 16 bits; when tracking, whole windows only
   th(c)  += 32768                   when tracking, whole windows only, In < 0 and |In| > |Qn|
   I(c) = Q(c) = 0

g is the loop gain shift (0 to 31). The shift s scales I for the period
length, so a probe signal gives about the same In at every M, and all 32
segments of the linearizer are usable at every M. ``In`` goes to the
linearizer. The half-turn step returns a loop that has locked on the wrong
sign of the carrier to positive I. It is not taken where ``|Qn|`` is at
least ``|In|``, because a quarter turn off lock a half turn would mirror the
state and the next step would undo it, so the phase would alternate between
two values. The magnitudes are those of the 27-bit values, with
``|-2^26| = 2^26``. A window
is whole when it was not broken by a reset, BIST, a write of M or E, or a
sample gap. The dump of a broken window leaves th(c) as it is, because such a
window can hold up to about three carrier periods of samples and its I and Q
can wrap. The In, Qn and z of a broken window are free.

A dumped channel is *good* when all of these hold: the partition's
tables-loaded bit is set, the window is whole, ``In >= 0`` and
``|Qn| < 256 * L``, where L is the lock limit register. The first window of
every channel after reset is therefore never good. A write of M or E comes
between the samples that are at the partition ports up to the first cycle of
its ``cfg_valid`` and the later ones, so a window that ends with an earlier
sample is judged as usual, and in every channel the first window that ends
with a later sample is broken and not good. BIST comes in the same way just
before a sample that is at the ports in the cycle of ``bist_start``.

Period reference
~~~~~~~~~~~~~~~~

You align the frame counts of the four partitions to each other through the
period reference, so that partitions with the same M have equal counts and
their window ends stay as far apart as their E values. Every partition shows
the frame of the last sample it received on four outputs. The top sends each
partition the same four bits of one other partition, its reference, on the
``ref_*`` inputs.

.. list-table::
   :header-rows: 1

   * - Output
     - High when
   * - ``period_valid``
     - the count runs (out of reset, not in BIST, not waiting)
   * - ``period_zero``
     - the count runs and the last sample received was of frame 0
   * - ``period_last``
     - the count runs and the last sample received was of frame M-1
   * - ``period_late``
     - the count runs and the last sample received was of channel 4 to 7

The top registers these outputs at the boundary. A partition is eligible as
a reference while all of these hold:

* its boundary ``period_valid`` is high,
* its eligibility flag is set,
* the top has sent it a sample in the last 8 core cycles, so a stalled ADC
  drops out (at the ADC rate samples come at most about 2 cycles apart).

The flag is cleared while the partition's ADC port is disabled or in reset,
while the partition is in reset or in BIST, in the cycle in which the port
reports a frame error or an overflow (the events that set its ``STATUS``
bits), and when the top sends it a sample with ``smp_gap``. After either
event the port drops samples up to its next marker, and the count stands
still meanwhile. The flag is set again once the boundary ``period_valid`` has
been seen low after the clear and then high. A count that stands still with
``period_valid`` high can therefore serve as a reference only where its ADC
has stopped without a frame error, and only for the 8 cycles before it drops
out. Each partition gets the bits of its reference, an eligible partition
other than itself that `Pair relation`_ chooses, registered once more. All
four ``ref_*`` bits are low when no other partition is eligible.

A waiting partition notes its next sample of channel 0. A sample with
``smp_gap`` that is of channel 0 is noted in the same way, even if the count
runs. The partition decides 5 cycles after the noted sample is at its ports,
which is as long as its ``ref_*`` inputs trail the reference's samples at the
reference's ports (the partition input register, the count, the partition
output register, the top's boundary register and the reference register).
Its own sample of channel 0 and the reference's bits are then of the same
age. The decision applies to the frame in progress, which started with the
noted sample:

.. list-table::
   :header-rows: 1

   * - ``ref_*`` inputs
     - Frame in progress
     - Phase, remainder
   * - ``ref_valid`` low
     - 0
     - 0, 0
   * - ``ref_zero`` high, ``ref_late`` low
     - 0
     - 0, 0
   * - ``ref_last`` high, ``ref_late`` high
     - 0
     - 0, 0
   * - ``ref_zero`` high, ``ref_late`` high
     - 1
     - q, rm
   * - anything else
     - none, the count waits for the next sample of channel 0
     - held at 0, 0

The partition thus takes the reference's nearest frame start. The nearest
frame start is judged from the arrival of the samples at the partition ports.
Samples that arrive between the noted sample and the decision belong to the
broken window. The reference passes through frames M-1 and 0 once per carrier
period, so the wait lasts at most one carrier period. A waiting partition
dumps nothing and is never a reference.

Pair relation
~~~~~~~~~~~~~

Every ADC port runs on the shared ADC clock, so the offset between two
ports' frame markers stays the same until a marker moves. The nearest frame
start is ambiguous where two ports lie about half a frame apart, because the
clock-domain crossing moves each sample by up to one core cycle, and
alternate realignments of such a pair would then move both by one frame
each time against the other partitions. The top therefore remembers, for
each pair of partitions, how their counts stand, and a realigning partition
restores that relation with its reference. The relations of any three
partitions must agree, or partitions that are disabled and enabled in turn
restore them in turn and move a frame against the others at each step. The
top keeps them in agreement with two rules, given below: a realigning
partition takes a related reference wherever one is eligible, and a
partition that can only take a nearest frame start forgets its relations
first. Every relation is then taken from counts that ran together, and a
partition that is enabled again returns to the frame start that it had
against every partition that stayed up.

The pair is *near* when the samples of channel 0 that the top sends to the
two partitions lie within 2 core cycles of each other. The flag is judged 2
cycles after each such sample of either partition: it is set where the
other partition's sample came within 2 cycles of it, cleared where the
other's came 5 to 7 cycles before it, and kept otherwise. Chip reset and a
frame error of either port clear it. The clock-domain crossing moves each
sample by up to one core cycle, so the spacing of two ports whose markers
stay in place takes at most three adjacent values, such as 2 and 3 cycles
in turn. A flag that such a pair has set is therefore never cleared, and
the only change that two running counts can see is the first setting,
after which the near relation serves a pair up to 5 cycles apart. A
partition that stops keeps the flags of its pairs, so its remembered
relations are judged as they will be used. A near pair's frame edges
coincide, so its relation is taken in the middle of a frame, and a far
pair's at the frame starts of both partitions, where the other count is
never at a frame edge.

.. list-table::
   :header-rows: 1

   * - Relation of pair i < j
     - Taken when
     - From the other count's boundary bits
   * - far: the offset, j's frame in progress at i's frame start less i's
       frame
     - i's count steps from frame M-1 into frame 0
     - j's ``period_last``: -1; ``period_zero``: 0; frame 1: +1
   * - far, as above
     - j's count steps from frame M-1 into frame 0
     - i's ``period_last``: 0; ``period_zero``: -1; frame 1: -2
   * - near: j's count minus i's
     - i's ``period_late`` rises in frame 0
     - j's ``period_last``: -1; ``period_zero``: 0; frame 1: +1

Both are taken only while both partitions are eligible as a reference, so an
alignment in progress and a count stopped by a frame error or an overflow are
never read. A count whose ADC stops without a frame error can still be read in
the 8 cycles before it drops out. A take that finds j in another frame leaves
the relation as it was, and where both counts step into frame 0 in one
cycle, the far take at i's step stands. The top follows frame 1 of every count itself, from
the cycle its boundary ``period_zero`` falls until its ``period_late`` falls
next. A pair is *related* when the relation that its near flag selects (the
near one for a near pair, the far one otherwise) is known.

The reference of partition p is chosen from the eligible partitions other
than p that are related to p, or from all eligible partitions other than p
where none is related. Of these, p takes the elder, the one that became
eligible in the earliest cycle, and of several that became eligible in the
same cycle the lowest-numbered. Related partitions agree, so any of them
restores the same frame start. Without a relation, the elder gives a base
that has not just moved, so that a partition aligned at a half-frame tie
does not pass its choice on to the next one.

A partition that is not eligible while another partition is eligible and no
eligible partition is related to it forgets every relation that it has. Its
next alignment takes a nearest frame start, and relations kept from its
former frame start would disagree with that. Chip reset clears every
relation, and a frame error of a port, which moves its marker, clears the
relations of its partition. A port or partition reset, a port disable, a
FIFO overflow, BIST and a write of M or E leave them, apart from the rule
above.

With a relation known, the top sends partition p a command in place of its
reference r's bits, and otherwise r's own bits. A command is
``ref_zero`` high to take frame 0, ``ref_zero`` and ``ref_late`` high to
take frame 1, and both low to wait for the next sample of channel 0, always
with ``ref_valid`` high and ``ref_last`` low. The partition's own decision
table gives exactly these outcomes. The frame taken is:

.. list-table::
   :header-rows: 1

   * - Pair p, r
     - Frame that p takes at its frame start
   * - far
     - r's frame in progress less the offset from p to r
   * - near
     - r's coincident frame plus (p's count minus r's)

The offset from p to r is the pair's offset where p < r, and -1 less it
where p > r, so that it is always r's frame in progress at p's frame start
less p's frame.

A near reference's coincident frame is its frame in progress while it shows
channels 0 to 3, and the next one while it shows channels 4 to 7. Where the
frame to take is not 0 or 1, p waits, at most one carrier period. The top
registers its choice of reference, the near flags and relations that go with
it, and whether to start alone, so these follow by one cycle. The order of
the eligible partitions is used in the cycle in which one becomes eligible,
so that partition is never taken as the elder. A near flag is set by the
decision for every frame start up to 2 cycles after p's own, and the
reference's own bits enter as before, so the decision sees them at the age
that the period reference section gives. A flag is cleared only where the
pair's starts lie 5 cycles or more apart, so a decision can read near for a
pair up to 5 cycles apart, which the near command serves.

While no other partition is eligible, the lowest-numbered waiting partition
with a sample in the last 8 cycles starts alone (``ref_valid`` low), and
only while no count with samples runs. Every other waiting partition waits,
and aligns to the first one once it is eligible, so after a start of every
port at once the relations are kept too.

Relations are taken once a carrier period, at frame 0 of the partitions of
each pair, so they are complete only a carrier period after an alignment.
After each change of the port enables (``CONTROL`` bits 3:0), wait until
every running plane gives valid axis words again before the next change,
which takes longer than that. Quicker changes can leave a pair
unrelated, and partitions can then move further apart than the limits below.

The rules have these limits:

* A partition that aligns without a related reference (after chip reset,
  after a frame error of its port, or after it has forgotten its relations)
  takes the nearest frame start of the elder. Within about one core cycle of
  a half-frame tie that decision can go either way.
* A far relation holds a pair up to two frames apart, and a near one a pair
  up to one frame and 3 core cycles apart. A pair further apart holds no
  relation. Without frame errors only chains of nearest frame starts at
  half-frame ties take two partitions that far apart (the search below
  reaches 2 1/3 frames), and a partition whose only running partner lies
  that far away then returns to a nearest frame start.
* Ports enabled and disabled in any order, with no frame error, keep every
  two running partitions within 2 1/3 frames of each other, through chains
  of nearest frame starts at ties that the far relation keeps up to two
  frames apart. Three window ends with E values two frames apart can only
  meet in one frame when two partitions lie more than three frames apart,
  so at most two window ends share a frame. That queues at most one plane,
  and the bound's spare cycles cover it.
* A frame error moves its port's marker, and its partition aligns without a
  relation. After one frame error the search below gives 3 1/4 frames with
  markers in quarter frames (a finer search was not run), so one frame
  error can bring three window ends into one frame, and further frame
  errors can move the partitions apart without limit, whether or not ports
  lie half a frame apart. Three window ends in one frame give up to 31
  cycles. The partition that aligned last lies within two frames of its
  reference, so a fourth cannot join them where the E values lie at least
  three frames apart modulo M, as the defaults do, and the bound holds.
  With E values only two frames apart, several frame errors can bring four
  window ends into one frame, and the bound is then not guaranteed.
* A port whose ADC clock stops and resumes without a frame error sends no
  gap, and its partition's count resumes late. That count is then the
  reference of others until its port is disabled or reset.
* Partitions with different M align to the reference's period start too, but
  their window ends drift against each other. The spacing of the window ends
  and the latency bound need every running partition at one M.

``scripts/relation_search.py`` (``make relation-search``) gives these
figures. It visits every order of single port enables, disables and frame
errors under these rules, with either outcome of every nearest frame start
within a step of a half-frame tie, until no new state is left. Without
frame errors the markers lie in steps of a twelfth of a frame (about one
core cycle, so a pair 2 steps apart is near and one 3 steps apart is far),
and with one frame error, which moves its marker to any step, in
quarter frames. Relations are taken at once after each change,
as the spacing above gives them time to be. The search fails where the
reference is always the lowest-numbered eligible partition and no relation
is forgotten, because the partitions then walk.

Linearizer
----------

For a dumped ``In`` of channel c:

.. code-block:: text

   seg   = In bits 25:21,  u = In bits 20:5 (unsigned 16)   for In >= 0
   seg   = 0,              u = 0                             for In < 0
   c3, c2, c1, c0 = segment table word at {c, seg}          bits 63:48 to 15:0
   h3    = c3
   h2    = ((h3 * u) >>> 16) + c2
   h1    = ((h2 * u) >>> 16) + c1
   h0    = ((h1 * u) >>> 16) + c0
   gain, offset = temperature table word at {c, t(c)}      bits 31:16, 15:0
   z     = sat24(((h0 * gain) >>> 12) + offset * 64)

t(c) is the channel's 5-bit temperature index. gain has 12 fraction bits, so
4096 stands for one. The result z and the good flag leave on ``res_*``.

Transform
---------

Plane 2p is channels 0 to 3 of partition p and plane 2p+1 is channels 4 to 7.
Axes 2k and 2k+1 are plane k's x and y. When the fourth probe of a plane is in,
the transform reads the weight word at ``{set, axis}`` for each of the plane's
two axes. The word holds the weight of probe j of the plane in bits
16j+15:16j, 16 bits signed with 14 fraction bits.

.. code-block:: text

   A(axis) = sat24(rnd(sum over j of z(j) * w(j), 14))

An axis is valid when all four probes were good, each has arrived since the
plane was last transformed, and the weight memory's tables-loaded bit is set.
Planes wait in a queue, oldest first, and planes that complete in the same
cycle go in plane order.

The weight set in use is taken from ``CONTROL`` bits 14:13 at a plane read
that finds the same plane, or no lower-numbered plane, read since the last
take. After reset no plane counts as read, and a read of plane 0 always takes
the set. No plane is therefore read twice between two takes. While the same
partitions run, each of their planes is read once per carrier period and the
set is taken at every read of the lowest-numbered running plane, so a new set
is in use within one period of the write and all axes of a period use one set,
whichever ports are enabled.

Framer
------

Each axis word leaves as a packet of five bytes on ``out_data``. The header
byte has bit 7 set, and the four data bytes have it clear, so a receiver finds
the packet boundaries in-band. Between packets the bus carries 0x00.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
   * - 0
     - 1, valid, 0, 0, axis[3:0]
   * - 1
     - 0, A[27:21]
   * - 2
     - 0, A[20:14]
   * - 3
     - 0, A[13:7]
   * - 4
     - 0, A[6:0]

A[27:0] is the 24-bit axis sign-extended. One byte leaves per ``out_clk``
period (12.8 ns), so a packet takes 64 ns. At M = 16 the 16 axes of a period
take 1.024 us of the 1.28 us period.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 6.4 ns
     - south pad
   * - ``adc0_clk`` to ``adc3_clk``
     - 10 ns
     - one pad each, forwarded by the ADC beside its data
   * - ``spi_sclk``
     - 40 ns
     - west pad
   * - ``out_clk``
     - 12.8 ns
     - core clock divided by two, forwarded on the north pad

The four ADC clocks, the core clock and the SPI clock are asynchronous to each
other. ``out_clk`` is generated by a divide-by-two register on the core clock
and leaves through an output pad. The framer changes ``out_data`` on the core
clock edge on which ``out_clk`` rises, so the receiver samples each byte on the
next rising edge of ``out_clk``, 12.8 ns later.

A clock gate near the root feeds each partition, the transform and the
framer's datapath. Each is enabled while there is work, one cycle ahead of it:

* a partition while its port is enabled, while a ``cfg_*`` access to it is in
  progress, during its BIST, and for 64 cycles after any of these,
* the transform while a plane is queued or being read,
* the framer while its FIFO holds a word or a packet is leaving,
* the pair relation's registers while any port is enabled, and for 64 cycles
  after.

Each enable register sits beside its gate on the root branch, because the
gate's clock arrives early. Inside a partition, each unit and each channel's
coefficient bank has its own gate. Each ADC domain is gated by its port
enable.

In ``test_mode`` every domain takes ``core_clk`` through a test clock mux,
every clock gate is forced on, and every reset synchronizer is bypassed.

The weight SRAM is clocked ahead of its read registers. Its read path gets
6.4 ns less 5.15 ns of clock-to-output, 0.2 ns of uncertainty and the read
register's setup time of about 0.33 ns, which leaves about 0.7 ns for the wire
and no room for skew against it. Its address, data and enable inputs arrive
with over 2 ns to spare. After the tree is built, the SRAM's two clock pins
are moved up the transform's clock branch to the first net that leads the
earliest read register by at least 0.3 ns at the slow corner, and a buffer
beside the macro drives them from that net, which leaves a lead of 0.09 ns on
the present layout (run chip-r122-1). The read path gains that lead, the
input paths give it up, and input hold gains it. The transform's product
and sum registers keep their own clocks, so the change takes nothing from
the multiply and sum stages.

The constraints set no slew limit on clock paths. ``make
check-clock-slew`` reads the slew at every pin of the routed chip's tree,
in every mode at each corner, and holds the clock pins of registers,
macros and partitions under 150 ps, the sign-off command's bound at the
typical corner, at every corner. The first buffer of each ADC and SPI clock
takes about 1 mm of wire from its side pad, where no row lies, so its
input reads up to 342 ps at the slow corner. The inputs of tree cells are
reported, not judged, because buffering those wires delayed the ADC
capture clocks and cost the ADC inputs their setup (run chip-r12-1).

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``adcN_clk``
     - ``core_clk``
     - asynchronous FIFO of depth 8, Gray pointers, two-stage synchronizers
   * - ``core_clk``
     - ``adcN_clk``
     - port enable and port reset, two-stage synchronizers
   * - ``spi_sclk``
     - ``core_clk``
     - request toggle through a synchronizer, address and data held
   * - ``core_clk``
     - ``spi_sclk``
     - response held, updated until 3 core cycles after ``spi_cs_n`` falls
   * - ``pwm_sync`` pad
     - ``core_clk``
     - two-stage synchronizer
   * - ``rst_n`` pad
     - every domain
     - asynchronous assert, synchronized release

Resets
------

``rst_n`` resets the whole chip. Each ADC port and each partition can also be
held in reset alone from SPI (the control register). The reset of a domain
clears every register of that domain, and no port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - the whole chip, tables-loaded bits included
     - 8 periods of the slowest running clock (320 ns with SPI at 25 MHz)
   * - port reset N
     - ADC port N, both sides of its FIFO
     - 4 ``adcN_clk`` periods and 4 core cycles
   * - partition reset p
     - partition p, its tables-loaded bit included (tables keep their
       contents)
     - 4 core cycles

The SPI shift logic is reset directly, with no synchronizer, while ``rst_n``
is low or ``spi_cs_n`` is high, because ``spi_sclk`` has no edges then. The
request toggle and the held address and data are reset by ``rst_n`` alone, and
``spi_cs_n`` must be high while ``rst_n`` rises.

While port N is in reset or disabled, it drops every sample. While partition p
is in reset, its ADC port drops every sample, and an SPI access to the
partition completes at once with the error bit set, drops a write and reads
0xDEAD0000.

Memories
--------

All 13 are kit macros behind wrappers. SRAM read data is registered at the
macro pins with no logic before the register, because the clock-to-output is
5.15 ns at the slow corner. ``A_DLY`` is tied high and, because every write is
a whole word, the bit masks are tied high.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Address
     - Word
   * - Carrier table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - carrier phase bits 15:8
     - cosine 31:16, sine 15:0
   * - Segment table
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - {channel, segment}
     - c3, c2, c1, c0
   * - Temperature table
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - {channel, temperature index}
     - gain 31:16, offset 15:0
   * - Axis weights
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - {set, axis}
     - w3, w2, w1, w0

Pipeline reads take every cycle they need. Each table has its own one-word
buffer. A table write from SPI is posted into it, so the access completes
within 3 cycles at the partition ports. The buffer writes the
SRAM in the first cycle with no pipeline read and shows pending until then. If
no such cycle comes within 256 cycles, the write is dropped and a sticky error
bit is set. This happens to the carrier table at one sample every cycle. A
table read from SPI waits for a free cycle in the same way, and after 256
cycles completes with the error bit set. A 64-bit word is written whole: its
upper half waits in a holding register, and the write of the lower half
commits both, so a pipeline read never sees a torn word.

Each partition and the weight memory have a tables-loaded bit. Reset and BIST
clear it and software sets it after loading. While it is clear, results are
still produced but marked not good, so the framer sends the affected axes
marked invalid.

Per-channel state
-----------------

Every read-modify-write of per-channel state (coefficients, I and Q, phase)
completes within 8 cycles, the shortest distance between two samples of one
channel at a partition input. The ADC port keeps that distance after a restart
of its channel numbering by holding back the first sample of channel 0, as ADC
ports in :doc:`interface` gives. An SPI write to a coefficient or a phase is
applied at once when no update of that channel is in flight. Otherwise it is
applied in place of that update's result, at most 8 cycles later, and the
other taps of the update keep their computed values. Either way the pipeline
never overwrites the written value, and the access completes once the value is
in place, at most 12 cycles after the request. A read returns the value before
or after a concurrent update, and the order is free.

Sample gaps
-----------

An ADC port marks the first sample that it sends after any discontinuity with
``smp_gap``: after it is enabled, after a frame error and after a FIFO
overflow. A partition that receives ``smp_gap`` marks the current window of
every channel as broken, so each channel's next result is not good, and the
dump of a broken window does not move the channel phase. Samples were lost,
so the frame count stops and waits for alignment to the period reference
(see `Period reference`_), which puts it back in step with the other
partitions. A gap on a sample of channel 0 is aligned on that sample. The
broken windows end at the first window end after alignment, and the windows
keep M samples each from the next window on.

BIST
----

Memory BIST runs March C- through each SRAM's BIST port at core clock:
write 0 up, read 0 and write 1 up, read 1 and write 0 up, read 0 and write 1
down, read 1 and write 0 down, and read 0, with all-zero and all-one words.
Each partition tests its own three SRAMs, and the top tests the weight memory.
A start over SPI is accepted only while every port is disabled, every FIFO is
empty and no result is in flight (64 core cycles after the last sample). It is
otherwise refused with a sticky status bit. BIST leaves every memory holding
zeros and clears the tables-loaded bits.

Latency
-------

The bound is 33 core cycles from a carrier period's last sample at a partition
input register to its axis word at the framer input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Canceller, from the input register to the cancelled sample
     - 4
   * - Demodulator, mix and integrate, dump and period scaling
     - 4
   * - Linearizer, segment read, three Horner steps, gain and offset
     - 10
   * - Partition output register, top boundary register
     - 2
   * - Transform, weight read, products and sum, second axis
     - 6
   * - Framer input
     - 1
   * - Total
     - 27

Multipliers take two stages, with the following add in the second. The
carrier-table read runs beside the canceller. The 6 spare cycles cover the
queueing of a second plane behind another at the weight memory. The four
partitions end their windows at different frames, so their planes do not
queue for the weight memory. A write of M sets E to
``(p + 1) * floor(M / 4) - 1`` for partition p, which puts the window ends a
quarter period apart (the reset values M = 64 and E = 16p + 15 follow the
same rule), and a later write of E overrides it. The spacing survives a
reset, a restart and a sample gap of any partition, because the partition
realigns its frame count to the period reference (see `Period reference`_).
The bound holds when every running partition has the same M and the E
values stay at least two frames apart modulo M, since running partitions
without frame errors lie less than three frames apart (see the limits in
`Pair relation`_). A partition that waits for alignment sends
no results, for up to one carrier period, and the bound applies to its
results from the first window end after alignment.

Die and floorplan
-----------------

The die is 2,792.6 um square (7.80 mm2). It is set by the north side, which
needs 27 pads (ADC port 0 with 16, the output bus with 9 and a supply pair).
The 27 pad cells of 80 um fill the 2,160 um between the two 180 um corners,
and outside each pad cell lie its bond pad and the seal ring. From the die
edge inward, a side is built as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Source
   * - Seal ring, to the inner edge of its Activ and metals
     - 36.4
     - Kit seal ring cell (25 um edge box, Passiv ring at 25.0 to 29.2 um,
       Activ and metals at 32.2 to 36.4 um)
   * - Bond pad opening to the seal ring's Activ
     - 25.0
     - Pad.dR, recommended for wire bonding (Pad.d requires 7.5)
   * - Opening inside the bond pad's edge
     - -2.1
     - Kit bond pad cell
   * - Bond pad
     - 70.0
     -
   * - TopMetal2 exit between bond pad and pad cell
     - 7.0
     - Pad.fR, so that the pad cell's lower metals need no exit
   * - Pad cell
     - 180.0
     - sg13g2_io
   * - Side of the pad ring
     - 316.3
     -

The die is therefore 2 x 316.3 + 27 x 80 = 2,792.6 um. With Pad.d in place
of Pad.dR it would be 2,757.6 um (7.60 mm2), and with no seal ring and no
exit 2,660 um (7.08 mm2). A die under 7 mm2 is under 2,645.7 um on a side and
holds at most 25 pads a side, so the requirement of under 7 mm2 cannot be
met with 27 pads on the north side. It stays an open item with this cause.
Note that the core does not depend on the seal allowance, because it lies
inside the 2,160 um pad row. The seal ring cell takes the die width, and the
bond pad openings stand 25.0 um from the seal ring.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - North
     - ``adc0_clk``, ``adc0_data[13:0]``, ``adc0_frame``, ``out_clk``,
       ``out_data[7:0]``
     - VDD, VSS
     - 27
   * - East
     - ``adc1_clk``, ``adc1_data[13:0]``, ``adc1_frame``
     - VDD, VSS, IOVDD, IOVSS
     - 20
   * - South
     - ``adc2_clk``, ``adc2_data[13:0]``, ``adc2_frame``, ``core_clk``,
       ``rst_n``, ``test_mode``, ``scan_en``, ``pwm_sync``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 27
   * - West
     - ``adc3_clk``, ``adc3_data[13:0]``, ``adc3_frame``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - VDD, VSS, IOVDD, IOVSS
     - 24

The core runs to 5 um from the pad cells, under the supply ring (see Power),
which uses TopMetal1 and TopMetal2 only and leaves Metal1 to Metal5 to the
cells. The partitions sit in two columns, NW and SW west of the spine, NE and
SE east of it, with the east pair mirrored (MY). Each column is flush with
its edge of the core. Partition k takes ADC port k (NW port 0, NE port 1, SE
port 2, SW port 3). The channel between the two partitions of a column is at
most 30 um. The spine holds the partition interface registers, the FIFO read
sides, the transform and the SPI registers. The weight SRAM stands R90 in
the north part of the spine with its pins facing the transform, 10 um from
the west column and 150 um below the core's top edge, and the framer lies at
the spine's north end. Rows keep 15 um from the SRAM, and a band of 20 um
beside its pin edge takes cells at half density, because global routing
overflowed where the transform's nets meet its 200 pins. The clock root, the
reset synchronizers and the PWM phase lie at the south end.

In a partition, the segment SRAM lies along the north edge (R0) and the two
256x32 SRAMs along the south edge (MX), so every SRAM's pins face the logic
band between them. The canceller sits at the spine edge where samples enter,
the demodulator beside the carrier table and the linearizer beside the segment
and temperature tables. Every partition port is on the spine edge. The
partition is W wide and 1.1 W tall. W must be at least the width of the south
SRAM pair with its halos, and 2.2 W + 30 um must fit the core height.

Sizes
~~~~~

Utilization is the routed standard-cell area over the area of the rows. The
cells are every placed cell except fillers (the LEF's spacer cells, filler
and decap), so the clock tree, hold and repair buffers and antenna diodes
count. You should read it from the routed layout of each level. The
partition's rows must hold 62% and the top's 64%.

The core is 2,149.44 x 2,147.04 um as snapped to the sites and rows (x from
321.60 to 2,471.04 um, y from 321.30 to 2,468.34 um). Two partitions and the
spine share its width, so every micrometre taken from W gives the spine two.

W follows from the partition's own routed cells. At W = 885.60 um the
routed partition took 421,447 um2 of cells, so 62% needs 679,753 um2 of
rows. A partition W wide has rows W - 6.72 um long in a height of
1.1 W - 6.72 um, less about 219,400 um2 under the three SRAMs and their
halos. W = 911.04 um (1,898 sites) gives 679,614 um2. The partition is then
911.04 x 1,002.145 um, and a column with its 30 um channel is 2,034.29 um
tall. Strips of 50.38 um of rows remain north and south of the columns, 6 um
from the partitions' north and south edges. The spine is 327.36 um wide, and
its rows keep 10 um from the partitions' port edges.

The top's rows lie in the spine and in the two strips, and are cut about the
spine's middle to hold the top's estimated routed cells at 64%. The estimate
adds to the synthesized logic its scan flops, the scan-enable tree, hold
cells at the SRAM inputs, a clock buffer for every seven sinks and a share of the logic
for repair. The share is read from a routed top of the same RTL and flow, as
the partition's W is read from a routed partition: repair, the timing ECO,
antenna diodes and hold buffers took 13.3% of the logic in a routed top of
release 1.2 (run chip-r12-1), and 12.5% in the next layout on the rows so
cut. The share moved between 12.5% and 17.5% with the flow's repair
settings while they were being set, because hold cells on the ADC inputs
and at the weight SRAM come and go with the clock tree. Since the tree
repairs setup to 0.3 ns it is 16.1% (run chip-r123-1). The spine and the
strips hold rows for 15.8% at most, which the rows now take. Where the
estimate needs more rows at 64% than the full strips give, the floorplan
takes the full strips up to 65%, the floorplan check's tolerance. The
far relation's offset took the estimate to 64.3% of them, and the routed
top stands at 64.2% (run chip-r123-2). The strips' rows
keep 6 um from the partitions' north and south edges, which hold no ports,
so each strip holds 13 rows, and the spine and the strips at the core's full
width give 777,590 um2 of rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - Logic as synthesized
     - 341,165 um2
     - 354,597 um2
   * - Cells, floorplan estimate
     - 427,350 um2
     - 481,151 um2
   * - Rows at the target
     - 679,614 um2 (62%)
     - 751,869 um2 (64%)
   * - Routed cells (release 1.2)
     - 427,516 um2
     - 478,180 um2
   * - Routed utilization
     - 62.9%
     - 63.6%

The requirements estimate 26,000 cells for the partition and 18,000 for the
top. The partition holds about 23,000 cells as synthesized and 26,000 as
routed, as planned. The top holds 21,680 cells as synthesized and 26,580 as
routed in release 1.2, because of the transform. In run chip-scan-1 the
transform took 13,043 of the top's 20,913 cells at synthesis (1,668 flops
and 11,373 gates for the four products and the sum of each axis), against
3,434 for the ADC ports and FIFOs, 2,284 for the framer, 1,198 for SPI and
954 for the rest. Routing adds repair and hold buffers, the clock tree and
antenna diodes at the partition pins. You should therefore plan the top at
22,000 cells as synthesized and 27,000 as routed.

The partition's rows are set by W, which the floorplan takes as given, so its
utilization moves only with its cells. The top's rows are cut before its
cells exist, from the repair share of a routed top. The floorplan checks
hold the routed partition within 1 point of 62% and the routed top within 1
point of 64%, so a change of RTL or flow that moves the share by more than
about 2% of the logic needs a new share.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Size (um)
   * - Die
     - 2,792.6
   * - Pad cells, inner edge from the die edge
     - 316.3
   * - Core
     - 2,149.44 x 2,147.04
   * - Partition
     - 911.04 x 1,002.145
   * - Column with its channel
     - 2,034.29
   * - Spine
     - 327.36
   * - Strips, north and south
     - 50.38

Power
-----

Core supply enters through five VDD and five VSS pads into a TopMetal1 and
TopMetal2 core ring. The ring is two lines of 10 um, 5 um apart, and its
outer line (VDD) starts 10 um inside the pad cells, so it lies over the
core's outer 30 um. Its TopMetal2 sides run east-west over the strips' rows
and meet only TopMetal1, so they put no via down to the cells. Its TopMetal1
sides run north-south over the outer 30 um of each partition.

Each core supply pad is joined to its own ring over the width of its
core-side pin, and no pad reaches the core through the pad ring's rails. The
core-side pin of a VDD pad is its 65 um TopMetal2 pin, and that of a VSS pad
is its 80 um TopMetal1 band. A join runs on the pin's layer unless the outer
ring lies across its way on that layer, and then on the other top metal with
TopVia2 arrays where it meets its own net. It keeps 5 um from other nets and
is cut into strips at most 25 um wide and 5 um apart, because TopMetal1 and
TopMetal2 wider than 30 um need slits (Slt.c.TM1, Slt.c.TM2) and TopMetal2
strips that run side by side need 5 um (TM2.bR). Where a join covers a strap
that already meets the ring through TopVia2, its own arrays give way to
those vias.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Join layer
     - TopVia2 arrays
     - Strips
     - Width joined
   * - VDD
     - north, south
     - TopMetal2, straight into the ring's TopMetal2 side
     - none
     - 3 of 18.33 um
     - 54.99 of 65 um
   * - VDD
     - east, west
     - TopMetal2
     - on the ring's TopMetal1 side
     - 3 of 18.33 um
     - 54.99 of 65 um
   * - VSS
     - north, south
     - TopMetal1, under the VDD ring's TopMetal2 side
     - under the VSS ring's TopMetal2 side
     - 3 or 4, clear of the VDD TopMetal1 straps
     - 47.80 to 52.20 of 80 um
   * - VSS
     - east, west
     - TopMetal2, over the VDD ring's TopMetal1 side
     - on the pad's TopMetal1 band and on the VSS ring's TopMetal1 side
     - 3, clear of the VDD TopMetal2 strap
     - 59.00 of 80 um

The 5 um gaps between the strips and the keep-out from other nets take the
rest of each pin. The script stops if a join would keep less than 40 um of
its pin.

The TopMetal2 straps start from the south, so the north strip would end
with a VSS strap 17 um below the VSS ring and no VDD TopMetal2. A 6 um VDD
TopMetal2 strap therefore runs in that gap (y 2,429.80 to 2,435.80 um), 5.5 um
from the VSS strap and the ring, over the whole core width. It is tied by
TopVia2 to every VDD TopMetal1 shape it crosses, the ring's west and east
sides and the short TopMetal1 straps of the north strip included, so the
north pads' current reaches the strip's Metal1 rails from above at every
TopMetal1 strap. The grid script adds this strap wherever the TopMetal2 strap
nearest a side of the VSS ring is a VSS one and the gap holds it.

A partition's first TopMetal1 strap (VSS) lies 41.36 to 45.36 um from its
outer edge, clear of the ring. The ring is cut wherever a partition strap
lies under it, and a cut line leaves the side pads of its net without a
path into the ring, so keep the first 40 um of a partition free of
TopMetal1 if you move its straps.

TopMetal2 straps run east-west and TopMetal1 straps north-south over the
whole core, partitions included. A partition has Metal1 rails, Metal5 straps
that also cross the SRAMs' Metal4 supply pins, and TopMetal1 straps that are
its supply pins, joined from the top's TopMetal2. TopMetal2 lines wider than
5 um keep 5 um apart where they run side by side for over 50 um.

The drop budget is 2% at 1.25 times peak power, which is 1.6% at peak. The top
takes 1.0% and the partition 0.6%, since their drops add. The supply current
in the ring, the straps and the vias must stay under 70% of the technology
LEF's DC limit at 1.25 times peak power.

Five pads per rail feed the whole core, so the ring and strap current peaks
beside each pad, where the ADC buses enter. ``make report-ir-pads`` gives
each pad's current at 1.25 times peak, its share of its rail's mean pad
current, and the worst current density of the supply grid within 150 um of
the pad cell, at the slow corner and at the bound, which carries the
highest current in the hottest metal. Every pad must deliver at least half
of its rail's mean. A pad's current is the current in the solver's wires
that leave its bond pad, and the pads of a rail must add up to the rail's
current within 1%. The table below comes from the routed top of release
1.2 with its sign-off activity: currents at the slow corner, densities at
the bound.

.. list-table:: Pad currents at 1.25 times peak, slow corner, and the worst density near each pad at the bound
   :header-rows: 1

   * - Pad
     - VDD (mA)
     - Share
     - Worst density near the pad
     - VSS (mA)
     - Share
     - Worst density near the pad
   * - North
     - 24.70
     - 110%
     - 34.8% (Metal1 rail, north strip)
     - 20.89
     - 93%
     - 26.2% (Metal1 rail, north strip)
   * - South, under the spine
     - 21.20
     - 94%
     - 31.6% (Metal1 rail)
     - 20.98
     - 93%
     - 29.5% (Metal1 rail)
   * - South, west
     - 15.75
     - 70%
     - 6.8% (Metal1 rail)
     - 17.20
     - 76%
     - 10.7% (Metal1 rail)
   * - East
     - 27.31
     - 121%
     - 13.3% (TopMetal2 strap)
     - 27.64
     - 123%
     - 14.6% (TopMetal2 strap)
   * - West
     - 23.61
     - 105%
     - 10.8% (TopMetal2 strap)
     - 25.89
     - 115%
     - 15.1% (TopMetal2 strap)

The south-west pair delivers least, because the spine, which draws the
top's own current, lies nearer the pads under it and at the north end. The
worst density anywhere in the bound is 37.8% of the limit, on a VDD Metal1
rail of the north strip.

Drop over corners
~~~~~~~~~~~~~~~~~

Static drop is the supply current times the resistance of the grid, and both
change from corner to corner. You should therefore bound every corner with
one analysis, which takes the highest current in the most resistive metal,
although no corner has both.

The current of a corner is its peak workload power over its supply. The
figures below come from the routed layouts of release 1.0 with the
workload's activity and each corner's parasitics. Pads are left out, and the
chip counts each partition at its own level's power.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Temperature (C)
     - Partition (mW)
     - Top (mW)
     - Chip (mW)
     - Chip current (mA)
     - Current per volt (mA/V)
     - Metal resistance
   * - Slow
     - 1.08
     - 125
     - 22.02
     - 9.27
     - 97.37
     - 90.16
     - 83.5
     - 1.353
   * - Typical
     - 1.20
     - 25
     - 26.54
     - 11.43
     - 117.57
     - 97.98
     - 81.6
     - 1.000
   * - Fast
     - 1.32
     - -40
     - 32.23
     - 13.75
     - 142.69
     - 108.10
     - 81.9
     - 0.771

The fast corner draws the most current, 10% more than the typical corner.
Every instance draws its largest current there, except cells that barely
switch in the workload, whose leakage is highest at 125 C. Their excess at
another corner adds up to 2.3 uA in a partition and 4.0 uA in the top.

The flow and sign-off take one set of resistances at every corner. The kit's
extraction rules are nominal, sign-off's RC corners scale only capacitance,
and its drop analysis takes the technology LEF's resistances. The metal's
resistance still follows its temperature. The kit's parasitic resistor model
gives aluminium a first-order coefficient of 3.53e-3 per K, so a resistance
at temperature T is R (1 + 3.53e-3 (T - 25 C)), where R is the LEF's value,
taken at 25 C. That is 1.353 times R at 125 C and 0.771 times R at -40 C,
for wires and vias alike.

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit nominal
     - LEF, 25 C
     - 125 C
     - -40 C
   * - Metal1 (ohm/sq)
     - 0.111
     - 0.135
     - 0.183
     - 0.104
   * - Metal2 to Metal5 (ohm/sq)
     - 0.089
     - 0.103
     - 0.139
     - 0.079
   * - TopMetal1 (ohm/sq)
     - 0.018
     - 0.021
     - 0.028
     - 0.016
   * - TopMetal2 (ohm/sq)
     - 0.011
     - 0.0145
     - 0.0196
     - 0.0112
   * - Via1 to Via4 (ohm/cut)
     - 9
     - 20
     - 27.1
     - 15.4
   * - TopVia1 (ohm/cut)
     - 2.2
     - 4.0
     - 5.41
     - 3.08
   * - TopVia2 (ohm/cut)
     - 1.1
     - 2.2
     - 2.98
     - 1.70

The LEF's sheet resistances equal the kit's maximum extraction values from
Metal1 to TopMetal1, and its vias are about twice the kit's nominal values.
TopMetal2 lies 5% under the kit's maximum of 0.0152 ohm/sq, and that maximum
would raise the top's drop by 1.1%.

Drop is linear in every current and, with all resistances scaled alike, in
the resistance. The bounding case is therefore the fast corner's currents
(the partitions at 32.23 mW each) in the metal at 125 C. Its drop in mV is at
least that of every corner at every point of the grid, but for those few
microamperes. It is 1.20 times the slow corner's and 1.49 times the typical
corner's.

Judge each corner in percent of its own supply, and the bound in percent of
the fast corner's 1.32 V, whose current it carries. The slow corner draws the
most current per volt of supply, so its own drop in percent is the highest of
the real corners and lies just above the bound's (for the top's VDD at 1.25
times peak in release 1.2, 0.568% against 0.557%). Both are judged. In
percent of 1.08 V, a combination of the fast corner's current with the slow
corner's supply, the bound gives 0.681% for the top's VDD, within the top's
share of 1.25%, while both levels together stay at 0.943% (VDD) of the 2%
limit.

Current density does not depend on the metal's temperature, because one
factor on every resistance leaves the currents where they are. The fast
corner's currents at 1.25 times peak therefore bound the current density of
every corner, held against the LEF's DC limits as given. ``make
report-ir-worst`` runs every corner and the bounding case on both levels'
sign-off runs.

Test
----

Eight scan chains run through the top and the partitions. Chain k enters on
``adc(k/2)_data[k%2]`` and leaves on ``out_data[k]`` while ``test_mode`` is
high. It is a top segment followed by chain k%2 of partition k/2, balanced
within 5%. Scan flops are swapped in after the floorplan and stitched by
location. Each partition scan input is driven by an AND gate with
``scan_en``, so it stays low outside scan shift, and the top segment ends on
that gate's other input. In scan shift every clock runs at 25 MHz. Hold ``rst_n`` high and
``spi_cs_n`` low while shifting, because ``spi_cs_n`` resets the SPI shift
register, whose flops are on chain 6.

Verification
------------

The chip testbench's reference run (``+test=reference``) aligns partition 1
to partition 3 alone, whose frames start about 20 ns after its own, so that
every alignment decision takes a reference with ``ref_late`` high. From
release 1.1 the same run goes on with two scenarios of the pair relation.
In the tie scenario ports 0 and 1 lie half a frame apart and partitions 0
and 1 are reset and reopened in turn, six times, and then every partition
is reset and every port enabled at once, four times. The tie_near scenario
repeats it with port 2 in phase with port 0. Both check from the output bus
that the axes of every partition keep their spacing, and both fail on
release 1.0.1. The choice scenario places ports 1 to 3 at 0, 53 and 27 ns
from port 0 after a chip reset. A partition without a relation must take
the elder eligible partition rather than the lowest-numbered one, a
related partition the elder of its related ones, and partitions that are
down while an unrelated one starts alone must forget their relations. The
enable_order scenario (also ``+test=enable_order``) places ports 0 to 3 at
0, 30, 60 and 15 ns, with port 3's clock 5 ns late, and enables and
disables single ports, first in a fixed order that takes ports 0, 1 and 2
down and up in turn around port 3, and then in a seeded random order. It
fails where a partition enabled again leaves its former offset from a
partition that stayed up, or where two running partitions lie more than one
and a half frames and three core cycles apart. The near_return scenario
(also ``+test=near_return``) runs M = 64 with ports 0 to 3 at 0, 30, 60 and
10 ns, and writes the port enables 0x2, 0x6, 0x7, 0xD, 0x9, 0xA and 0xB.
Partition 0, one frame from partition 3 in a near pair, must come back to
its former offset from partition 3 after it was down. The near_stop
scenario (also ``+test=near_stop``) runs M = 64 with ports 1 to 3 at 32, 64
and 16 ns from port 0, so that the samples of channel 0 of partitions 0 and
3 lie 2 and 3 cycles apart in turn. It disables port 0 just after a start 2
cycles apart, so that the kept flag is near, and enables it again 2 cycles
before partition 3 starts frame 63 or 0. Partition 0 must come back to its
former offset from partition 3. The near_wait scenario (also
``+test=near_wait`` and ``make sim-near-wait``) disables port 0 again on
the same pair and enables it where partition 3 is in frame 20 or 21, so
that partition 0 waits for frame 0 or 1 while the pair's starts keep
alternating. It must keep its relations and come back to its former
offset.
``make sim-latency`` runs every latency case, the four tie cases included.
Release 1.1 showed that the tie cases fail on the RTL of release 1.0.1 (run
eco-defect-1). The planes run (``+test=planes``) ends every partition's
windows in frame 7, so that the planes of all four fill the transform's
probe store together and queue. Both compare every axis word exactly.

The chip's frame run also sends early markers at every position and reads
the canceller's coefficients back against the model, leaves out markers
with the ADC clock 200 ppm slow, and stops the core clock so that every
FIFO overflows, and it requires every realigned partition at its nearest or
its former frame start. The weights run switches the weight set with port
0, ports 0 and 1, and ports 0 to 2 disabled. The bist run accesses the
weight memory and a partition for as long as ``STATUS`` bit 16 is set. ``make
sim-sample-spacing`` binds a watch into every partition that fails where
two samples of one channel arrive less than 8 cycles apart. In the partition
testbench the canceller run goes on after its residual check to adapt at
every step shift from 0 to 15, reading every coefficient back after each,
because the largest shifts round the step through the widest intermediate.
``make sim-taps`` runs it at every tap count from 2 to 10. The periods run
writes M and E in every cycle around a window end
and checks the next window of every channel, the gaps_lock run starts the
phase loop from 66 start phases at gain 10 and 32 at gain 12, among them
start phases a quarter turn off lock, and the state_writes run writes the
loop gain in every cycle around a dump.

The idle windows of both testbenches are judged by ``make sim-idle``, which
binds a watch into every clock gate and every SRAM in four-state
simulation. No gated clock may rise and no SRAM may be enabled while
software polls STATUS, after the workload has drained, or at the end of
each partition run. The sign-off bench only marks these windows, because it
may not reach inside the design. ``make sim-reset-registers`` releases the
chip reset with every partition clock stopped and requires every register
on both sides of the partition ports, and every SRAM control, to be known.
It also probes every register of the pair relation.
``make check-proofs`` proves that the surviving mutants that no pin can
show change no output, with the assumptions named in each proof.

The chip's flow closes timing on its own extraction, so that extraction
must read as sign-off's does. It takes the technology LEF's via resistance,
which the platform's wire values cut to a tenth, and it leaves the bond
pads out, as the final layout does. ``make check-flow-prediction`` holds
the flow's worst final setup and hold to at most 10 ps above the sign-off
command's on the same layout.
