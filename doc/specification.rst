Seille-HFB specification
========================

Seille-HFB is one reconstruction slice of the hybrid filter bank in a wideband
digitizer. Four converters each deliver one analog band as four 12-bit samples
per core clock. The slice multiplies the latest samples of every band by its
polyphase taps for two of the sixteen output phases, adds the four bands per
phase, and sends two rounded 16-bit samples per clock on an AXI4-Stream port.
In the background it captures 256-clock blocks of every band and of its own
output, correlates them, and steps one band's taps by sign-LMS every 4,096
clocks.

The block is one flat level in ASAP7, ``seille_hfb``, closed at a 1.0 GHz core
clock (``clk_a``, full span) and a 0.8 GHz core clock (``clk_b``, alternate
rate) on one layout. Ports and registers are given in the interface
specification (Seille-HFB interface specification). This document gives the
behaviour behind them.

Data path
---------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Band sample
     - 12-bit two's complement. Band word n holds samples 4n to 4n+3, sample
       4n+i in bits [12i+11:12i] (sample 0 is the oldest).
   * - Tap
     - 16-bit two's complement in the tap memory. The multiplier uses the
       upper 12 bits, h = tap[15:4]. The lower 4 bits are kept so that small
       LMS steps accumulate.
   * - Product
     - h x sample, exact, 24 bits.
   * - Sum
     - 28 bits, exact. At most 4 x 4 products of magnitude at most 2^22 are
       added, so the magnitude is at most 2^26.
   * - Output sample
     - 16-bit two's complement, rounded and saturated.
   * - Correlation
     - 40 bits. Each term is a 16-bit output times a 12-bit sample (28 bits),
       and at most 14 x 256 = 3,584 terms are added (12 more bits).

Filter
~~~~~~

For output phase p (0 or 1), band b and core clock n, the sum is

.. math::

   S_p[n] = \sum_{b=0}^{3} \sum_{t=0}^{T-1} h_{p,b,t} \, x_b[4n + w - d_b - t]

where T is TAPS (the sizing parameter, 2 to 4, set to 4 by the first
synthesis, see the run record "Run 01: first synthesis and the choice of
TAPS"), w is the window
select (0 to 3) and d_b the alignment of band b (0 to 3). Window and alignment
are one select in front of the multipliers, so the sample index
4n + w - d_b - t reaches back at most 6 samples, into word n-2. A band word that
arrived with its valid low enters the filter as zeros.

The output sample is

.. math::

   y_p[n] = \mathrm{sat}_{16}\left( (S_p[n] + r) \gg s \right), \quad
   r = \begin{cases} 2^{s-1} & s > 0 \\ 0 & s = 0 \end{cases}

with s the output shift (0 to 15), an arithmetic shift (so halves round
upwards), and saturation to -32,768 and 32,767. Phase 0 goes to
``m_axis_tdata[15:0]`` and phase 1 to ``m_axis_tdata[31:16]``.

For example, with T = 3, w = 0, d_b = 3 and s = 8, output n uses samples
4n-3, 4n-4 and 4n-5 of band b, which lie in words n-1 (samples 1 and 0) and
n-2 (sample 3).

Latency
~~~~~~~

Latency is counted from the core clock edge that captures a band word into the
input register to the edge that launches the first TDATA word that uses any
of its samples.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register rank
     - Work before it
   * - 0
     - Input register, west edge
     - none (port to flop)
   * - 1
     - Partial products
     - window select from the last three words, Booth partial products
       against the taps' stored digits
   * - 2
     - Products
     - compression, product kept in carry-save form
   * - 3
     - Summation A
     - 3:2 and 4:2 compression of the phase's 4 x T products
   * - 4
     - Summation B
     - compression down to two rows
   * - 5
     - Sum
     - 28-bit carry-propagate add
   * - 6
     - Rounded
     - round by the output shift, saturate to 16 bits
   * - 7
     - Output register, east edge
     - none (flop to port)

Output n is launched at edge 7 after word n is captured. When d_b > w the
newest sample that output n uses lies in word n-1, so that word's latency is
8. The worst case (w = 0, d_b = 3) meets the limit of 8 clocks, and it is the
case the testbench measures in both rate modes. The pipeline is the same in
both modes, so the latency in clocks is identical.

TVALID
~~~~~~

TVALID of output n is high when all of these hold:

* the stream is enabled and no rate switch holds the core
  (see `Rate switch`_),
* every band word that holds a sample used by output n arrived with its valid
  high after the stream was enabled (for band b these are the words holding
  samples 4n + w - d_b - t, t = 0 to T-1),
* output n is computed with the taps of the current calibration state, loaded
  after the last reload request (see `Tap bank`_),
* no write to the window, alignment or output shift registers took effect
  during the 8 clocks before output n was launched.

The stream enable and the rate-switch hold act on the output register
directly. A write that clears the stream enable, or the start of a hold, at
core clock edge e makes TVALID low from the launch at edge e+1. A write to
WINDOW, ALIGN or OUTPUT_SHIFT that loads its register at edge e, with a new
value or the same one, makes TVALID low for the launches at edges e+1 to e+8.

Band valids are ignored while the stream is disabled or the core is held, so
words captured then count as invalid. TDATA carries the computed sample in
every clock; its value is defined only while TVALID is high.

Output overrange
~~~~~~~~~~~~~~~~

The block counts its clipped outputs, so that the host can
tell spurs made by clipping from spurs in the signal. The last rank of each
phase's summation registers, beside the sample, whether the rounded and
shifted sum lay outside -32,768 to 32,767 and was replaced by a limit. The
flag goes through the output register with its word and is cut there by the
word's TVALID, so a word that leaves with TVALID low never counts. From the
output register the two flags set the sticky PHASE0_CLIPPED and
PHASE1_CLIPPED bits of OVERRANGE and step its 16-bit count of clipped
transfers, which holds at 65,535. A transfer launched at core clock edge e is
in the register from edge e+1.

The register lives in the core domain with the other core registers, so a
core reset clears it and a cfg reset alone or a rate switch keeps it. A
clear by the host and a new clip in the same clock always keep the clip:
the W1C bits and COUNT_CLEAR of a write, and the clear of an OVERRANGE_TAKE
read, act on the register's old value, and the clock's own clip is then
added. For example, a take read at the edge that also brings in a clipped
phase 0 transfer returns the count before it, and leaves PHASE0_CLIPPED set
and a count of 1.

Blocks and snapshots
--------------------

A block counter in the core domain counts offsets 0 to 255. It starts at 0 in
the clock after the second core clock edge after ``core_rst_n`` rises, and
again in the first clock after a rate switch releases the core. The block
address of band word n is the offset in the clock in which word n sits in the
input register. A block boundary is the clock edge between offset 255 and
offset 0.

Each band has a ping-pong pair of 256 x 64 snapshot memories. Band word n is
written into the half of its block at its block address (bits 47:0, bits 63:48
zero), so every half holds one complete block while the other is written. A
word taken as invalid is written as zeros, as it enters the filter.
The output pair (two 256 x 32 memories, one in each macro row) is written
with the TDATA word of output n at the block address of band word n. Its
writes come from a register behind the output register, so the output pair
switches halves 8 clocks after the band pairs.

Calibration
-----------

Windows
~~~~~~~

Calibration works on one band at a time, in windows of 16 blocks (4,096
clocks). The first window starts with band 0 at the first block boundary
after calibration is enabled, or at the restarted block counter's offset 0
after a rate switch releases the core. Windows then follow back to back in
band order 0, 1, 2, 3, 0, and so on, so one band is refreshed every 4,096
clocks and each band every 16,384.

At the start of its window the band latches the calibration state s and the
number of blocks N. The window's read, write-back and reload all use this
state. CAL_STEP and CAL_THRESHOLD are read at the update, and WINDOW, ALIGN
and CAL_SHIFT during each pass, so the host should change them only while
calibration is off.

Correlation
~~~~~~~~~~~

Let N be the number of blocks per update (CAL_BLOCKS, 1 to 14). The window's
blocks 0 to N-1 are correlated, each during the following block. In block k+1
the correlator reads the idle half of band b's pair at offsets 0 to 255, in
clocks 0 to 255, and the idle half of the output pair at offsets 0 to 255, in
clocks 8 to 263 (that is, up to clock 7 of block k+2). An 8-word delay line
of 48 bits lines the band words up with the output words. Neither memory is
ever read in a clock in which the same half is written.

For block address a (0 to 255) let u_t(a) be the band sample at index
m = 4a + w - d_b - t within the block, or zero when m < 0 (samples before the
block are not used). The frequency shift is a sign c(m) chosen per band by
CAL_SHIFT:

.. list-table::
   :header-rows: 1

   * - CAL_SHIFT bit
     - Shift
     - c(m) for m mod 4 = 0, 1, 2, 3
   * - 0
     - half the band's sample rate
     - +1, -1, +1, -1
   * - 1
     - a quarter of the band's sample rate
     - +1, +1, -1, -1

For each phase p and tap t the correlator accumulates over the N blocks

.. math::

   C_{p,t} = \sum_{\text{blocks}} \sum_{a=0}^{255} c(m) \, y_p(a) \, u_t(a)

where y_p(a) is the output snapshot's phase p sample at address a. The sign is
applied by adding or subtracting the product, never by negating the sample,
because the negation of -2,048 does not fit in 12 bits. There are 2 x T
multiply-accumulates of 16 x 12 bits with 40-bit accumulators, cleared at the
start of each window.

Update
~~~~~~

In block N+1 of the window, at offset 16, the LMS unit reads entry s of band
b's two tap memories (phase 0 and 1). For each phase p and tap t it computes

.. math::

   h'_{p,t} = \begin{cases}
      \mathrm{sat}_{16}\left( h_{p,t} - \mu \cdot \mathrm{sgn}(C_{p,t}) \right)
        & |C_{p,t}| \ge 256 \cdot \theta \\
      h_{p,t} & \text{otherwise}
   \end{cases}

with μ = CAL_STEP (0 to 255), θ = CAL_THRESHOLD (32 bits, unsigned) and
sgn(0) = 0, on the full 16-bit tap. Bits of the entry above 16T are written back
unchanged. The two entries are written back at offset 24 of block N+1. Band
b's shadow taps are loaded with the written entries, and they become active at
the block boundary that ends the window, when the next band's window starts.
The output whose band word is the first of the next window is the first to use
them. A tap update does not drop TVALID.

A window is dropped (no write-back that has not happened yet, and no swap at
its end) when calibration is disabled, the calibration state is written, a rate
switch holds the core, or the core is reset during it. A drop in the clock of
the write-back (offset 24) keeps the write-back but not the shadow load. When
the calibration state is written, every band's shadow taps reload from the new
state and the window restarts with the same band (Seille-HFB interface
specification, Meetings), so a state's taps never land in another state's
entry. A window dropped after its write-back leaves the written taps in the
band's shadow set, and they become active with the band's next completed
window.

Open fault of the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate above moves designed taps, so it does not meet requirement 5
yet. The slice computes one output per phase per clock, so the sample index m
of tap t advances by 4 every clock and c(m) is the same at that tap in every
clock. C_{p,t} is then the plain output-to-input correlation with a fixed
sign, and with a correctly calibrated filter and white bands it is
proportional to c(m) h_{p,b,t}. Above the threshold every update moves the
taps by a fixed pattern, and the filter is driven away from its design. Until
the estimate is mended the host must leave CAL_ENABLE clear, or set
CAL_THRESHOLD above the wanted signal's correlation.

No other estimate built from the slice's snapshots and the state's taps can
mend this, because tap t only ever multiplies lane (w - d_b - t) mod 4 of
band b. A gain fault of one lane of a band's converter therefore gives
exactly the output of the designed taps scaled at that lane, and the
floating-point study prints the two outputs equal to a relative 2e-16 (run
record "Run 28: the calibration estimate"). The fault shows only in the
band's lane levels, which no tap changes, so an update that reads them and
the taps alone has no fixed point and walks the taps away (640 LSB in the
study). The correction needs state that the taps do not hold, in one of
these forms:

* a correction per band and lane, shared by all calibration states and
  applied to the taps at each reload, with the tap memories left as the
  host wrote them (the study's lane-level estimate, which holds designed
  taps and takes a sub-converter gain fault from -38.7 dB to -52.0 dB, but
  does not use the output snapshot),
* a reference response per calibration state, which fits in the tap
  memories only at TAPS = 3 (16 free bits an entry) or with 64 states,
* a wider tap memory, which the requirements' 18 macros do not allow.

Each of them changes what requirement 5 describes, so the choice is the
customer's, and the review table lists the case as open (case S1).

Tap bank
--------

Each band and phase has an active and a shadow set of T taps. The
multipliers read the active set, held as radix-4 Booth digits of tap[15:4],
which are recoded once when the shadow set is loaded. Active sets load from
the shadow sets at a block boundary, so that the first band word of a block
and every later one use the new taps.

A reload reads entry s (the current calibration state) of all eight tap
memories into the shadow sets. It is requested when the stream is enabled and
whenever the calibration state is written. The shadow sets become active at
the first block boundary at least 4 clocks after the request (a request at
block offset 251 or earlier swaps at the end of that block, one at 252 to 255
at the end of the next). TVALID is low for the output of every band word
taken from the request's clock on, until the first band word after that
boundary. Outputs of words taken before the request still leave with TVALID
high, so TVALID falls up to 8 clocks after the request. After a reload the
first valid output is always the output of a word at block address 0,
computed with the new state's taps.

Register-port writes to the tap memories change only the memories. They reach
the active taps through a reload or through the LMS unit's read of that entry.

Tap memory ports
~~~~~~~~~~~~~~~~

Each tap memory has one write port and one read port, both on the core clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Users, highest priority first
   * - Read
     - LMS read (offset 16 of block N+1), reload, register-port read
   * - Write
     - register-port write, LMS write-back (offset 24 of block N+1)

A user that loses waits for the next free clock. A register-port write and an
LMS write-back of the same entry meet as follows: when the register-port
write is done after the LMS read of that entry and before its write-back, the
write-back of that entry is dropped, the shadow taps of that phase are not
loaded, and the entry keeps the register value. When it is done at any other
time it is simply ordered with the write-back by time. In every case the
entry ends with the register value if the register write comes last or drops
the write-back. Reads see every write done in an earlier clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk_a``
     - 1.0 ns
     - core in full span, and the clock switch's own flops
   * - ``clk_b``
     - 1.25 ns
     - core in alternate rate, and the clock switch's own flops
   * - ``cfg_clk``
     - 20 ns
     - register port
   * - ``scan_clk``
     - 10 ns
     - every scan flop in scan shift

``clk_a``, ``clk_b`` and ``cfg_clk`` are asynchronous to each other.

Clock switch
~~~~~~~~~~~~

The clock switch gates ``clk_a``, ``clk_b`` and ``scan_clk`` each with an ICG
cell and ORs the three gated clocks in one OR3, which is the root of the core
clock tree. The enable of each PLL side comes from two flops on that clock,
which sample "this side selected and the other side's enable off". So a side's
enable rises only after the other side's enable has been seen to fall, and the
ICG latches pass only whole phases. So no output phase is cut short of the
faster clock's half period, 500 ps, except by the difference between the
gate's rising and falling delays: the OR3 falls more slowly than it rises,
and the routed switch's shortest low phase at SS is 474.1 ps (run 05),
against the limit of 450 ps.

While ``scan_mode`` is high both PLL enables are forced off and the
``scan_clk`` enable is on. The switch has no reset and settles to the
selected clock from any start state within a few cycles. Its flops run on the
PLL clocks, so they stay off the scan chains, as do the synchronisers'
first stages, so that no scan path loads a flop that resolves metastability.

From a change of the select, the old side's enable falls at its second edge
and its last pulse ends within 2.5 of its cycles. The new side's two flops
then take two of its edges and the first new pulse follows at the third. For
a switch from ``clk_a`` to ``clk_b`` that is at most 3 ns plus 3 x 1.25 ns,
about 5.5 cycles of the slower clock, against the limit of 8.

The ``cfg_clk`` tree has the same structure with ICGs on ``cfg_clk`` and
``scan_clk`` and an OR2, selected by ``scan_mode`` alone.

Scan entry
~~~~~~~~~~

An ICG's latch is transparent only while its clock is low. A PLL clock that
stops high keeps its ICG open, and the OR3 then holds the core clock high, so
``scan_clk`` never reaches the core. The test controller and the PLLs must
therefore keep this order: raise ``scan_mode`` while the PLL clocks run or are
low, let each PLL clock have at least one low phase of 500 ps or more after
``scan_mode`` rises, and then park it low. The same holds at power-up, when a
latch may start open. Only then may ``scan_clk`` start. This is an
integration rule for the PLL and test-controller owners, and the testbench
runs the entry sequence with ``clk_a`` stopped high.

Scan chains
~~~~~~~~~~~

Scan flops are stitched after placement into 15 core chains, balanced to
within one flop, and one chain for the register port's flops. Each core
chain takes a strip of the core from north to south, cut by x so that the
strips hold equal counts, and runs south down the west half of its strip and
back north up the east half. Both ends of every chain then lie near the scan
ports on the north edge, and no hop between two flops crosses the core. Run
06's chains were cut from one serpentine over the whole core, and their
hops between distant flops left 158 scan inputs over the slew limit once
extracted.

Resets
------

There are two resets, ``core_rst_n`` and ``cfg_rst_n``, both asynchronous and
active low. Each is synchronised in its own domain by two flops, and the logic
behind it resets synchronously, because ASAP7's scan flops have no reset pin.
Data path registers carry no reset, while valids, counters, state machines and
registers do. The internal reset asserts and releases at the second clock
edge after the port changes.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the stream (for TVALID see Seille-HFB interface
specification, Output stream), the block counter, the snapshot control, the
correlator, the LMS unit and the core registers. The stream and calibration enables reset to off, so TVALID
stays low until the host has restored the settings and enabled the stream.
Tap memory contents stay as they were, because their write enables are held
off during the reset. The active and shadow tap sets carry no reset either,
so the core reset leaves them as they were; a reload that was pending is
cancelled, and the host's next stream enable reloads the shadow sets from the
memories. The core clock stays where it is, since the converters
keep sending on that clock. The register port sets the sticky status bit
CORE_RESET_SEEN. While the core is in reset the port completes every
core-register access at once, without effect, returns zero and sets the
sticky bit ACCESS_DROPPED, so it never stalls.

The port sees the core reset through a two-flop synchroniser of
``core_rst_n`` on ``cfg_clk``, so it does not depend on the core clock.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A cfg reset clears the port, its handshake and its status bits, and the core
keeps streaming. A core-register write whose request had reached the core
before the reset takes effect, and one that had not is lost; the host cannot
tell which, so it must repeat writes that were not acknowledged. The rate
select keeps its value. If a rate switch was in progress, the clock switch
completes it and the core is released (see `Rate switch`_).

Both resets
~~~~~~~~~~~

When both resets are asserted together, as at power-up, the rate select
returns to ``clk_a``. The port detects this as its own reset while the
synchronised core reset is asserted.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last at least 8 ``cfg_clk`` periods (160 ns), and the core
reset must also cover 16 core clocks with the core clock running. The figures
come from the longest chain that a reset must clear:

* core reset: the port sees it within 3 ``cfg_clk`` cycles (60 ns) and
  withdraws a pending request in 1 more. The core must still be in reset when
  the withdrawn request reaches it through its two synchroniser flops, 3 core
  clocks. That is 80 ns plus 3.75 ns at the slower core clock, and 160 ns
  leaves twice that.
* cfg reset: the core side finishes a started access in at most 12 core
  clocks (a tap memory access waits at most 2 clocks for its port) and drops
  its acknowledge, which the port sees through two flops. That is under 15 ns
  plus 60 ns, within 160 ns.
* 16 core clocks clear the synchronisers, the 8-rank pipeline valids and the
  snapshot pipeline.

Register port
-------------

The register port runs on ``cfg_clk``. Registers of the port itself (ID,
STATUS, RATE) are answered by the port. Core registers are reached through a
4-phase handshake: the command (write flag, address, data) is held in port
flops, a request level crosses to the core through two flops, the core does
the access and returns an acknowledge level through two flops, with read data
held stable behind it. A request is served once, however long the host holds
``cfg_req`` high after ``cfg_ack``; the next access starts only after
``cfg_req`` has been low. Either reset returns both sides to idle.

Rate switch
-----------

A rate switch is a write to RATE with a new select. The sequencer runs these
steps, and acknowledges the write only at the end:

#. Finish the access in progress and hold further core accesses. The host
   port is 4-phase, so no other access can start before the acknowledge.
#. Raise the hold request to the core. On seeing it the core clears the
   stream enable, forces TVALID low, ignores band valids, drops the
   calibration window, and returns the hold acknowledge.
#. Drive the new select to the clock switch and wait until the switch reports
   the new side's enable on and the old side's off (both through two
   ``cfg_clk`` flops).
#. Lower the hold request. The core, now on the new clock, restarts the block
   counter at offset 0 and lowers the hold acknowledge.
#. Acknowledge the write.

Calibration resumes if it is still enabled (see `Windows`_). The stream
stays disabled, so the host moves the converter PHY and the stream's consumer
to the new clock and then enables the stream, which reloads the taps and
refills the history before TVALID rises.

While the core is in reset, including a reset that arrives during the
sequence, the sequencer skips steps 2 and 4 (or stops waiting in them),
completes the clock switch and acknowledges. A core that leaves reset with the
hold request still high enters the hold as in step 2. A cfg reset during the
sequence lowers the hold request, so the core is released and never stays
held. A write to RATE with the select it already has runs the sequence
without moving the clock.

Floorplan
---------

The core area is the standard-cell area plus 8,567 um2 of macros, over 0.56.
With 50,000 cells at about 0.12 um2 that is about 26,000 um2, a core of about
144 um by 180 um (height 1.25 times the width). The first synthesis at TAPS =
4 gave about 16,500 um2 of cells (counted as scan flops) and macros, so the
floorplan stage sized the core at 153.3 um by 191.7 um (run record "Run 01:
first synthesis and the choice of TAPS"). The 56% is a target for the routed
block, within one point. Scan, the clock trees, repair and the port buffers
grew the cells by 21% from the synthesized netlist to routing in run 06,
which routed at 58.3% on a core sized for 12%. Run 10, with the cells spread
over the free area, grew them by 15.5% and routed at 54.7% on a core sized
for 21% (run records "Run 08: outline and placement density" and "Run 10:
routed closure"). Releases 1.0 and 1.1 sized the core for 15.5% growth,
a die of 163.242 um by 202.770 um (33,101 um2), and release 1.1's smaller
clock tree then routed at 55.2%.

Release 1.2 sizes the core from the growth that was measured, not assumed.
Release 1.1's cells grew 12.1% from synthesis to routing, by 957.6 um2, of
which 278.1 um2 were hold buffers, 176.8 um2 the placer's rebuffering,
163.4 um2 taps and endcaps, 139.1 um2 the clock tree and 119.4 um2 the
scan-enable tree (run record "Run 17: where release 1.1's area goes").
Without endcaps, with a scan-enable tree of BUFx4f cells and with hold
margins of 9 ps in place of 12 ps, the cells grew 10.1% to global routing,
after which no stage changes their area (run record "Run 18: area changes
judged at global routing"). The synthesized 7,890.5 um2 grown by 10.1%,
plus the macros, over 0.56 gives 30,812 um2. At a height of 1.25 times the
width, rounded down to the site and row grid, that is a core of 156.978 um
by 196.020 um, and with the 2.16 um margin a die of 161.298 um by
200.340 um, 32,314 um2 against the release's goal of 32,650 um2 and the
outline goal of 33,960 um2. Release 1.2 routed at 56.1% on it (run record
"Run 20: release 1.2").

The macros leave about 23,000 um2 of the core free, which the cells fill to
about 35% at placement (run 12: 8,082 um2 over 22,971 um2, a target of
0.452). The placer's density target is that figure plus
0.10, so that the cells spread over the whole free area. At the former
target of 0.70 the placer packed the cells into the middle third of the
core (53% full) and left the west third at 15%, far from the band pins, and
concentrated the current there.

Data flows west to east through a corridor about 96 um tall across the middle
of the core. Band lanes 0 to 3 run from south to north in the order of their
pins, the two summation trees sit at the corridor's east end, and the output
register stands at the east edge. The macros form two rows along the south
and north edges and stand upright (R0 or MY), so that their M4 pins keep
their direction. Each snapshot pair faces a shared 10 um channel, the west
macro flipped (MY), and the wrappers' registers stand in these channels. The
two output macros are split between the rows, one each.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Width (um)
   * - South (y 0 to 42)
     - band 0 pair, band 1 pair, output macro A, gap, tap memories of bands 0
       and 1
     - 43.4 + 43.4 + 18.4 + 26.7 = 132
   * - North (y 138 to 180)
     - band 3 pair, band 2 pair, output macro B, gap under the north pins,
       tap memories of bands 2 and 3
     - 132

Each corner block of tap memories is a facing pair stacked two high (26.7 by
67.2 um), so it reaches 25 um into the corridor, and the output stage sits
between the two blocks. The correlator and LMS unit take the corridor's
middle. The rows need a core at least 134 um wide; if the first placement
gives a narrower core, the output macros move into the corridor beside the
output stage. Every row segment gets a tap cell, including the short rows
beside macros, so that no cell is more than 30 um from a tap. Rows carry
no endcaps.

Clock tree budget
~~~~~~~~~~~~~~~~~

The clock pins sit together in the middle of the west edge and the clock
switch stands at the core's centre. At the slow corner, from each PLL pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps)
   * - Port buffer
     - 20
   * - ICG
     - 20
   * - OR3
     - 40
   * - Route to the centre
     - 15
   * - Tree
     - 225
   * - Total (limit 350)
     - 320

Clock cells are SLVT, but for the macro branch's delay buffers that the
lead trim makes slower (four RVT in release 1.3). The skew limit of 80 ps covers every sink of the core
tree, flops and macro clock pins alike, and release 1.3 aims at 70 ps at SS
and at most 330.6 ps of insertion from each PLL pin, with the two
functional modes' mean flop arrival within 3 ps of each other. The tree
clocks the macros ahead of the flops at the slow corner, which helps their
50 ps input hold. The macro branch is tuned on placement estimates into a
window of 32 to 42 ps ahead of the flop mean at SS, with the clock wires
that the clock rule gives (section "Clock routing"). The timing ECO's
first session then reads each macro's lead on the routed, extracted
database and trims any macro outside the window by threshold-voltage
swaps on the buffers of its own branch, which move no cell and no wire.
Release 1.1's leads, tuned with the platform's M5 figures, came out at
39.8 to 55.3 ps and the skew at 76.6 ps, and release 1.2's at 33.0 to
46.3 ps with fitted M5 figures (run records "Run 17: where release 1.1's
area goes" and "Run 20: release 1.2"). In release 1.3's build the estimate
left the four north snapshot macros 47.3 to 49.5 ps ahead; the trim made
one delay buffer of each RVT and brought them to 37.4 to 39.7 ps, so that
the leads read 33.2 to 40.9 ps and the skew 58.7 ps (run records "Run 24:
macro lead trim on the routed database" and "Run 25: release 1.3").
``flow/report_clocks.tcl`` holds the routed lead at SS to the window, and
every path into and out of a macro meets setup at SS and hold at FF in
every mode with the lead that the routed tree gives, as sign-off checks.
Every macro input is driven from an RVT flop. Clock gates are coarse, one
per register bank that loads rarely.

Clock tree and power
~~~~~~~~~~~~~~~~~~~~

The core tree below the clock switch's OR3 is built in one piece for the
flops, with SLVT buffers from BUFx4 to BUFx12 and a BUFx12 root. Its leaves
are clusters of up to 20 flops within 20 um, each under one buffer, and it
has no dummy loads (``flow/settings.tcl``); the macros hang on a branch of
their own (section "Clock tree budget"). The clusters are sized from the
sink distribution and the clock slew. Release 1.2 clustered within 40 um,
which let the correlator's sparse accumulators form leaves of up to
22 x 53 um, with up to 59.6 ps of clock slew at TT in the wire, while every
leaf under 40 um of half perimeter read at most 34.6 ps (run record
"Run 21: release 1.2's clock nets"). The tree builder's own clustering by
its sink buffer's capacitance gave 886 leaves of about 8 flops and 992
dummy loads, which took 7.9 mW inside the tree's own cells (run record
"Run 13: power breakdown of release 1.0"), and clusters of 25 flops within
50 um left one routed leaf net at 67.4 ps of clock slew at TT (run record
"Run 15: first routed build with the new tree").

Clock gates are ICGx2 cells (``hfb_clock_gate``). Every gate in the core
takes ``scan_en`` on its test enable, so that in scan shift every flop is
clocked; the register port's two gates choose its clock by ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers below it
     - Enable
   * - ``u_core_regs.u_settings_gate``
     - the settings registers (69 flops)
     - reset or a settings write
   * - ``u_core_regs.u_tap_gate``
     - the tap access registers (74)
     - reset, a write of the tap select or of either half of a tap word,
       or a finished tap read
   * - ``u_correlator.u_accumulate_gate``
     - the correlation accumulators (320)
     - a valid product
   * - ``u_lms.u_capture_gate``, ``u_lms.u_compute_gate``
     - the entry being captured and the entry being computed (128 each)
     - one and two clocks after an entry read
   * - ``u_lms.u_register_read_gate``
     - the register read-back (64)
     - two clocks after a granted register read
   * - ``u_tap_bank`` active gates, one a band
     - the band's active taps (144)
     - a reload swap, or an LMS swap of that band
   * - ``u_tap_bank`` shadow gates, one a band and phase
     - the shadow taps (72)
     - a reload or LMS load of that band and phase
   * - ``u_cfg_port.u_gate_cfg``, ``u_cfg_port.u_gate_scan``
     - the register port's flops, on ``cfg_clk`` or on ``scan_clk``
     - not ``scan_mode``, ``scan_mode``

Release 1.1 adds no gate. In the workload the accumulate gate is open 56%
of the clocks and the others at most 1% (run 13). The flops that no gate
covers carry live data in almost every clock: the band inputs are valid in
99.995% of the workload's clocks.

Power is judged at TT on the workload's activity, with each SRAM at the
requirements' estimate (1.6 mW a 256x64, 1.0 mW a 256x32, 1.4 mW a two-port
128x64 macro, 26.0 mW in all). The target is at most 55.0 mW since release
1.1. At sign-off on each release's layout (run records "Run 16: release
1.1" and "Run 20: release 1.2"):

=====================================  ========  ==========  ==========
Class (mW, TT, workload)               1.0       1.1         1.2
=====================================  ========  ==========  ==========
clock network                          12.2      6.0         6.0
sequential                             12.4      12.4        12.4
combinational                          9.8       9.7         9.7
SRAM estimates                         26.1      26.1        26.1
total                                  60.5      54.3        54.2
=====================================  ========  ==========  ==========

Leakage is 0.1 mW of it. The flops' own clock pins take 7.4 mW of the
sequential class whatever the tree (run 13), so further savings would come
from gating the register groups that hold, which run 13 puts at about
1.2 mW at most.

Clock routing
~~~~~~~~~~~~~

Every clock net that drives no flop or macro clock pin is routed on M6 and
M7 under the rule ``clock_double_spacing``: double spacing at minimum width
on every layer. The kit's width tables allow no width between the minimum
and five times it on M4 to M7, so the rule cannot double the width. These
are the clock ports' nets, the clock switch's outputs, the core tree's
root and trunk nets and the macro branch, 210 nets in study S5. M6 and M7
have 0.61 and 0.65 times M5's resistance. The global router counts the
clock gate's pin as a register clock and routes the PLL pin nets as signal
nets, so M4 is taken out of a corridor between the pins and the clock
switch, and both nets run on M6 for about 80 um. The rule is given to the
nets after global routing and repair, because the global router charges a
ruled net about 200 tracks of a gcell and then drops the rule from the
worst nets (run record "Run 22: the clock rule judged at global routing
and routed").

The leaf nets stay signal nets on M2 and M3. Under 40 um of half perimeter
they read at most 34.6 ps at TT, and double spacing on M2 and M3 would take
three tracks for each of their 13.8 mm of wire on the most crowded layers.

The tree stage and the macro branch judge clock wires with the figures that
``scripts/clock_rc.py`` fitted to the extraction of the ruled nets:

===========  ===================  ==================
Layer        Resistance (ohm/um)  Capacitance (fF/um)
===========  ===================  ==================
M6           12.6                 0.083
M7           14.8                 0.161
===========  ===================  ==================

The same fit to sign-off's extraction of release 1.3's build (run 23)
gives 12.2 and 14.3 ohm/um, within 4% of these, and 0.148 fF/um on M7,
8% under the figure above, but 0.110 fF/um on M6, 32% over it (run record
"Run 23: release 1.3's builds"). The flow's own extraction of that
database gives the same figures within 0.4%, so the difference lies in
the fit to study S5, not between the two extractions (run record "Run 24:
macro lead trim on the routed database"). Release 1.3's tree stage keeps
the figures above, and the lead trim on the routed database takes up what
they leave in the macro leads.

The clock-pin slew at TT may reach 60 ps at sign-off, and the block aims at
50 ps, so that a rebuild keeps its margin. ``flow/report_clocks.tcl`` reads
it on the routed database, and the ECO stage upsizes any leaf driver whose
flops see more than 45 ps at TT before the timing ECO runs.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over
the core and over the macros' M4 supply pins, M7 landings, and M8 and M9
straps that carry only the two supplies and serve as the top's power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Share of the layer for each net
   * - M1, M2 rails
     - 0.018
     - 0.54
     - follows the rows
   * - M5 (over cells; 2.16 um over macros)
     - 0.12
     - 5.4
     - 2%
   * - M6
     - 0.288
     - 5.4
     - 5%
   * - M7
     - 0.544
     - 10.8
     - 5%
   * - M8, M9
     - 1.8
     - 5.6
     - 32%

The grid is fed at the chip's bump pads. We assume, for integration, that
each rail has its bumps on a 50 um square array, that the VSS array sits
25 um across and 25 um up from the VDD array, and that a pad is 16 um
square. A pad feeds every M9 strap of its net that passes under it, at three
points 6 um apart, and only a pad that lies wholly on the die counts. The
block may be placed anywhere on the array, so the feed points are taken at
the block's worst placement: the array offset, searched in 2.5 um steps,
at which the core point farthest from a pad of its own rail is farthest.
Both rails get the same treatment. On the die of run 08 this leaves VDD with
fewer pads than VSS (run record "Run 07: power grid, feed points and SRAM power"), and the IR
figures are those of that placement. scripts/bump_sources.tcl writes the
points into the sign-off configuration.

The drop limit is 3% of 0.7 V, 21 mV on each rail, measured from the pads.
The block draws about 64 mW at the typical corner, of which 26 mW are the
SRAM estimates (1.6 mW for each 256x64, 1.0 mW for each 256x32 and 1.4 mW
for each two-port 128x64), so each rail carries about 92 mA. The kit gives
each layer's resistance per micron at its minimum width, which makes
1.27 ohm per square on M1, 0.83 on M2, 0.46 on M5, 0.38 on M6 and 0.40 on
M7. It gives none for M8 and M9, which we take at M7's figure. A strap
pattern of width w at pair pitch p then acts as a sheet of 0.40 x p / w ohm
per square for each net in its direction. The grid of run 06 (1.6 um at
10.8 um) gave 2.7 ohm per square, and splitting its drop by layer showed
that M9 and M8 carried 26 of VDD's 36 mV and 29 of VSS's 39 mV, with 5 to
7 mV in the rails and under 5 mV in the via stacks, M5, M6 and M7 together.
Those layers hold no signals, so the straps take the widest width and
closest pitch that the rules allow: at 1 um and wider, parallel runs over
1.8 um need 1 um of spacing, and the width must not exceed 2 um. Straps of
1.8 um at 5.6 um give 1.24 ohm per square, 2.2 times less. On run 06's
placement and powers, OpenROAD's grid analysis (scripts/ir_study.tcl) gave
1.9% on VDD and 1.3% on VSS at the worst placement on the array, which
leaves room for the block's growth in power between runs. The macros'
M5 straps at 2.16 um reach every M4 supply bar. Macro power figures are
estimates, because the SRAM views are typical only, and the kit's SRAM
views carry placeholder power of their own that the analysis leaves out in
favour of the estimates.
