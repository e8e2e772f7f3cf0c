Seille-HFB interface specification
==================================

This document gives what is seen at the ports and registers of
``seille_hfb``, fully enough to verify the block from. The behaviour behind
it is in the Seille-HFB specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_a``
     - in
     - 1
     - 
     - west, middle
     - full-span core clock, 1.0 GHz
   * - ``clk_b``
     - in
     - 1
     - 
     - west, middle
     - alternate-rate core clock, 0.8 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - west, middle
     - core reset, active low
   * - ``band0_data`` to ``band3_data``
     - in
     - 48 each
     - core clock
     - west
     - four samples per clock, sample 0 (the oldest) in bits 11:0
   * - ``band0_valid`` to ``band3_valid``
     - in
     - 1 each
     - core clock
     - west
     - the band word is valid
   * - ``m_axis_tdata``
     - out
     - 32
     - core clock
     - east
     - phase 0 sample in bits 15:0, phase 1 in bits 31:16
   * - ``m_axis_tvalid``
     - out
     - 1
     - core clock
     - east
     - TDATA holds a valid word (no TREADY: every valid clock is a transfer)
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 10
     - ``cfg_clk``
     - north
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_clk``
     - in
     - 1
     - 
     - north
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - north
     - shift enable (also opens every clock gate)
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - test mode: the core and register port run on ``scan_clk``
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - north
     - chain inputs (15 core chains and one register-port chain)
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - north
     - chain outputs

The core clock is ``clk_a`` or ``clk_b`` as the RATE register selects. The
band inputs and the stream are timed on it, so the converter PHY and the
stream's consumer must run on the same clock.

Band input
----------

A band word is taken in every core clock in which the stream is enabled, the
core is not held by a rate switch, and the core is out of reset. Its valid
says whether it holds samples. Words taken at other times count as invalid.

Output stream
-------------

``m_axis_tvalid`` is high for each clock whose TDATA word is a valid output
(see the specification's TVALID rules). There is no TREADY, so the consumer
must take every word while TVALID is high. TVALID falls within 3 core
clocks after ``core_rst_n`` falls (the words launched before then are
transfers) and stays low after every core reset and rate switch until the
host enables the stream again. It is also low for a reload's duration after
the stream is enabled or the calibration state written. A word is never
marked valid while the core clock changes.

Register port protocol
----------------------

The port uses a 4-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds them
stable. The port raises ``cfg_ack`` when the access is done, with
``cfg_rdata`` valid for a read. The host then lowers ``cfg_req``, and the port
lowers ``cfg_ack`` in the next clock or later. A request is served once
however long the host holds ``cfg_req`` high after ``cfg_ack``: the port keeps
``cfg_ack`` high and starts no new access until ``cfg_req`` has been low. A
new request may start once ``cfg_ack`` is low. ``cfg_rdata`` is zero except while ``cfg_ack`` is high
after a read.

Accesses to the port's own registers complete in 2 ``cfg_clk`` cycles, with
``cfg_ack`` rising at the edge after the one that first samples ``cfg_req``
high.
Core-register accesses take about 5 cycles through the handshake, and tap
memory commands a few core clocks more. A
write to RATE takes until the rate switch is done. While the port is in
reset, ``cfg_ack`` and ``cfg_rdata`` are low and requests are ignored; a
request held across the end of the reset is served after it.

Unmapped addresses complete like any register of their region: a write has no
effect and a read returns zero.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Reset values apply after the
reset of the register's domain. Fields not listed read as zero and ignore
writes.

Port registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:16, 3:0
     - RO
     - 0x4846, TAPS
     - block identifier and the number of taps per band and phase
   * - 0x001
     - STATUS
     - 0
     - R, W1C
     - 0
     - CORE_RESET_SEEN: the core has been reset since this bit was cleared.
       It is set again while the synchronised core reset stays asserted.
   * - 
     - 
     - 1
     - R, W1C
     - 0
     - ACCESS_DROPPED: a core-register access met a core reset and was
       completed without its result (a read returns zero). It may have
       taken effect, and the host repeats it.
   * - 
     - 
     - 2
     - RO
     - 
     - CORE_IN_RESET: the synchronised core reset is asserted
   * - 0x002
     - RATE
     - 0
     - RW
     - 0 after both resets, kept otherwise
     - RATE_SELECT: 0 runs the core on ``clk_a``, 1 on ``clk_b``; a write
       runs the rate-switch sequence and is acknowledged at its end
   * - 
     - 
     - 9:8
     - RO
     - 
     - ACTIVE_CLOCK: bit 8 the ``clk_a`` side's enable is on, bit 9 the
       ``clk_b`` side's (synchronised), free while ``scan_mode`` is high

Core registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x010
     - CONTROL
     - 0
     - RW
     - 0
     - STREAM_ENABLE; a write that sets it while it was clear requests a
       reload
   * - 
     - 
     - 1
     - RW
     - 0
     - CAL_ENABLE
   * - 0x011
     - WINDOW
     - 1:0
     - RW
     - 0
     - window select w
   * - 0x012
     - ALIGN
     - 2b+1:2b
     - RW
     - 0
     - alignment d_b of band b (b = 0 to 3)
   * - 0x013
     - OUTPUT_SHIFT
     - 3:0
     - RW
     - 0
     - output shift s
   * - 0x014
     - CAL_STATE
     - 6:0
     - RW
     - 0
     - calibration state; every write requests a reload and drops the
       current window
   * - 0x015
     - CAL_BLOCKS
     - 3:0
     - RW
     - 14
     - blocks per update N; 0 acts as 1 and 15 as 14, and both read back as
       written
   * - 0x016
     - CAL_STEP
     - 7:0
     - RW
     - 16
     - LMS step μ
   * - 0x017
     - CAL_THRESHOLD
     - 31:0
     - RW
     - 0
     - unsigned θ; a tap is stepped when its correlation magnitude is at
       least 256 θ
   * - 0x018
     - CAL_SHIFT
     - 3:0
     - RW
     - 0
     - bit b selects band b's shift: 0 half rate, 1 quarter rate
   * - 0x019
     - CAL_STATUS
     - 1:0
     - RO
     - 0
     - band of the current or last window
   * - 
     - 
     - 2
     - RO
     - 0
     - the last window ended dropped
   * - 
     - 
     - 31:16
     - RO
     - 0
     - windows completed with a write-back, counted at the block boundary
       that ends the window, modulo 65,536
   * - 0x020
     - TAP_SELECT
     - 6:0, 8, 11:10
     - RW
     - 0
     - state, phase and band of the tap memory entry that TAP_COMMAND
       reaches
   * - 0x021
     - TAP_DATA_LOW
     - 31:0
     - RW
     - 0
     - entry bits 31:0 (tap 0 in 15:0, tap 1 in 31:16)
   * - 0x022
     - TAP_DATA_HIGH
     - 31:0
     - RW
     - 0
     - entry bits 63:32 (tap 2 in 15:0, tap 3 in 31:16)
   * - 0x023
     - TAP_COMMAND
     - 1:0
     - WO
     - 
     - 1 reads the selected entry into TAP_DATA_LOW and TAP_DATA_HIGH, 2
       writes them into it; the write is acknowledged when the memory access
       is done; 0 and 3 do nothing; reads return zero
   * - 0x030
     - OVERRANGE
     - 0
     - R, W1C
     - 0
     - PHASE0_CLIPPED: a transfer with TVALID high carried a saturated
       phase 0 word (from release 1.4)
   * - 
     - 
     - 1
     - R, W1C
     - 0
     - PHASE1_CLIPPED: the same for phase 1 (from release 1.4)
   * - 
     - 
     - 8
     - WO
     - 
     - COUNT_CLEAR: a write of 1 clears CLIPPED_TRANSFERS; reads 0 (from
       release 1.4)
   * - 
     - 
     - 31:16
     - RO
     - 0
     - CLIPPED_TRANSFERS: transfers with TVALID high in which either phase
       was saturated, held at 65,535 (from release 1.4)
   * - 0x031
     - OVERRANGE_TAKE
     - 1:0, 31:16
     - RC
     - 0
     - the fields of OVERRANGE; a read returns them and clears them in the
       core clock that takes the read data; writes are ignored (from
       release 1.4)

Core addresses are 0x010 to 0x0FF; every other address is a port address.
Releases 1.0 to 1.3 map nothing at 0x030 and 0x031: there they complete as
unmapped addresses.

Settings
~~~~~~~~

A write to WINDOW, ALIGN or OUTPUT_SHIFT takes effect in the core clock after
the write reaches the core, and TVALID is low for the 8 outputs launched
after it, so no word mixes the old and new settings. The host should set them
before enabling the stream.

Calibration
~~~~~~~~~~~

With CAL_ENABLE set, the block steps one band's taps every 4,096 clocks and
writes them back into entry CAL_STATE of that band's tap memories. Note
that this calibration does not keep designed taps in place. It drives taps
that were correct away from their designed values, because the correlation
it measures is the plain output-to-input correlation with a fixed sign at
each tap, and that is not zero for a correct filter (Seille-HFB
specification, Open fault of the estimate, and Seille-HFB design review,
case S1, which is open). In the floating-point study of run record "Run 02: calibration
study", exactly designed taps with CAL_THRESHOLD = 0 and CAL_STEP = 16 moved
by 640 LSB over 40 updates per band, and the reconstruction error rose from
-89 dB to -25 dB. A threshold above the wanted signal's correlation held the
taps on white noise, but a multi-tone input still moved them by up to
288 LSB, and with that threshold a sub-converter gain error was never
corrected.

The host should therefore leave CAL_ENABLE clear. If it enables
calibration, it must set CAL_THRESHOLD above the correlation of the wanted
signal and expect the taps of the current state to change. The written taps
stay in the tap memories, and neither a core reset nor a cfg reset restores
them. To restore a state, the host clears CAL_ENABLE, writes the designed
entries (TAP_SELECT, TAP_DATA_LOW, TAP_DATA_HIGH, then TAP_COMMAND = 2) and
then writes CAL_STATE again. That reloads the taps from the memories, and
they become active at the next block boundary, with TVALID low until then.
Reading the entries back with TAP_COMMAND = 1 shows whether they have moved.

Output overrange status
~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4, OVERRANGE tells the host, per output phase, that the
stream has carried a clipped word since the host last looked, and roughly
how often.

- A word is saturated when its rounded and shifted sum lies outside
  -32,768 to 32,767, so that the output stage replaced it by the limit of
  its sign. A word that is exactly -32,768 or 32,767 without saturating does
  not count.
- Only transfers count: a clock with ``m_axis_tvalid`` high. Clocks with
  TVALID low never set a bit or count, whatever TDATA holds; among them are
  the 8 outputs after a settings write, a reload and the time the stream is
  disabled or held.
- A transfer with a saturated phase 0 word (TDATA bits 15:0) sets
  PHASE0_CLIPPED, one with a saturated phase 1 word (bits 31:16) sets
  PHASE1_CLIPPED, and a transfer in which either or both phases are
  saturated adds one to CLIPPED_TRANSFERS, which stays at 65,535 once it
  gets there.
- A transfer is in the register from the core clock after the one in which
  it is on the stream port. A read returns the register as it is in the
  core clock that takes the read data; the core takes it once, so the value
  is that of one core clock, as for CAL_STATUS.
- OVERRANGE is cleared by the host: a write with bit 0 or bit 1 set clears
  that bit, and a write with bit 8 set clears the count; other bits of the
  write are ignored. OVERRANGE_TAKE returns the same fields and clears them
  all, bits and count, in the core clock that takes the read data. A host
  that polls uses OVERRANGE_TAKE, so that a clip between its read and a
  clearing write is never lost.
- A core reset clears the register. A cfg reset alone keeps it, and so does
  a rate switch. An access while the core is in reset is completed without
  effect and sets ACCESS_DROPPED, as for every core register.

Meetings
--------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Register-port tap write and LMS write-back of the same entry
     - The register write waits at most one clock for the write port. When
       it is done between the LMS read and write-back of that entry, the
       write-back and the phase's shadow load are dropped. The entry always
       ends with the register value when the register write is the later of
       the two. The active taps never take a register value except through a
       reload or a later LMS read.
   * - Register-port tap write and LMS write-back of other entries
     - Independent; the order is free and both take effect.
   * - Register-port tap read and LMS read or reload
     - The register read waits; it returns the entry as it is in the clock
       of the read, which may be before or after a write-back of the same
       window. The order is free.
   * - Register-port tap write and a reload of the same entry
     - The reload waits for the write and reads the written value.
   * - Register port and LMS on CAL_STATE
     - A write to CAL_STATE drops the current window (Seille-HFB
       specification, Update) and reloads every band's shadow taps from the
       new state. A write-back that happened before it stays in the old
       state's entry. The window restarts with the same band at the end of
       the reload request's block, or of the next block for a request at
       offset 255, so after a request at offsets 252 to 254 the restarted
       window's first block is computed with the old taps (Seille-HFB
       specification, Tap bank).
   * - CAL_ENABLE cleared mid-window
     - The window is dropped as above, without a reload.
   * - Calibration-state change mid-window
     - As the CAL_STATE row.
   * - Any core-register access while the core is in reset
     - Completed at once without effect, reads return zero, ACCESS_DROPPED
       is set.
   * - A core-register access during a rate switch
     - Cannot occur: the RATE write is acknowledged only at the end of the
       sequence. A port-register access likewise waits for that
       acknowledge.
   * - RATE write while the core is in reset, or a core reset during the
       switch
     - The clock switch completes and the write is acknowledged; the core
       steps are skipped.
   * - cfg reset during a core-register access
     - The access may or may not take effect in the core; the host must
       repeat it. An OVERRANGE_TAKE read cut so may clear OVERRANGE without
       returning it.
   * - cfg reset during a rate switch
     - The switch completes on its own, the core is released, and RATE
       keeps the new select.
   * - Core reset with a reload pending
     - The reload is cancelled. Stream enable is cleared, so the next enable
       reloads.
   * - OVERRANGE write clearing a bit, and a transfer with a saturated
       word of that phase, in one core clock (from release 1.4)
     - The bit is set after that clock.
   * - OVERRANGE write with COUNT_CLEAR, and a counted transfer, in one core
       clock (from release 1.4)
     - CLIPPED_TRANSFERS is 1 after that clock.
   * - OVERRANGE_TAKE read, and a transfer with a saturated word, in the
       core clock that takes the read data (from release 1.4)
     - The read returns the value before that transfer; the register keeps
       that transfer alone: its phase bits set and a count of 1.
   * - Core reset, cfg reset or rate switch with OVERRANGE non-zero (from
       release 1.4)
     - A core reset clears it; a cfg reset alone or a rate switch keeps it.
