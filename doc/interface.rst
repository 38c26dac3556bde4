Sarod-BPM interface
===================

Sarod-BPM takes the four electrode signals of a stripline pickup from two
dual-channel 12-bit ADCs at 50 MSPS and gives, for every bunch, the peak
template phase, each electrode's amplitude and baseline, and an 8-bit code
for the board's sampling-clock delay line. This note gives what is seen at
the pins and over SPI, fully enough to write a testbench from it. The core
clock is 100 MHz, so a sample period is two core cycles.

Two parts are built from the same sources. The 8-lane part is released as
1.1 and 1.2, and the 16-lane part (top cell ``sarod16_chip``) as release
2.0, which carries release 1.2's function. Both have the same 68 pads in the
same order and the same 80-lead QFP, so a board takes either part. What this
note gives without naming a part or release holds for both parts. Release
1.1 differs from release 1.2 only in lacking the phase code limits: it has
no ``PHASE_LIMITS`` register, and its servo saturates at 0 and 65535.

Parts
-----

Both parts compute the same 64 phases from the same window, so a bunch
gives the same peak, fit and phase code on either. They differ in the
number of correlator lanes, which sets how closely bunches may follow each
other and how long the loop takes:

- Lane l of group g computes phase p = 8g + l on the 8-lane part and
  p = 16g + l on the 16-lane part. The groups run one after another, one
  tap a cycle.
- Template macro m holds lanes 4m to 4m+3 on both parts. The template
  window looks the same on both (see Templates).
- The loop time runs from the last window sample at the ADC pins to the
  bunch's ``phase_strobe`` at its pin. Its bound holds for every processed
  bunch.
- ``PART_ID`` (0x15) tells the parts apart.

The table gives times in core cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - 8-lane part (releases 1.1 and 1.2)
     - 16-lane part (release 2.0)
   * - correlator lanes
     - 8
     - 16
   * - correlator run
     - 8 groups of 16 taps, 128 cycles
     - 4 groups of 16 taps, 64 cycles
   * - template macros
     - 2
     - 4
   * - window free after acceptance
     - 167 + 2 x (15 - ``PRETRIGGER``) cycles, or one more, 189 at the reset value
     - 104 + 2 x (15 - ``PRETRIGGER``) cycles, or one more, 126 at the reset value
   * - bunch spacing, all triggers accepted
     - 250 cycles
     - 186 cycles
   * - loop time, at most
     - 180 cycles
     - 116 cycles

Pins
----

All signal pins are 3.3 V pads. Outputs drive board loads of up to 10 pF.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - itself
     - 100 MHz core clock (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - chip reset, low active, at least two core cycles
   * - ``adc_a_clk``, ``adc_b_clk``
     - in
     - itself
     - 50 MHz ADC data clocks, DDR
   * - ``adc_a_data[11:0]``, ``adc_b_data[11:0]``
     - in
     - ADC clock, both edges
     - two's complement samples; ``adc_a_data[7:0]`` are also the scan inputs
   * - ``trigger``
     - in
     - async
     - bunch trigger, rising edge, at least two core cycles high
   * - ``freeze``
     - in
     - async
     - post-mortem freeze, rising edge, at least two core cycles high
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - SPI
     - host port, mode 0, up to 20 MHz
   * - ``spi_miso``
     - out
     - SPI
     - host read data
   * - ``res_clk``
     - out
     - 50 MHz
     - forwarded clock of the result port
   * - ``res_data[7:0]``, ``res_valid``
     - out
     - ``res_clk``
     - result records; ``res_data`` is also the scan output
   * - ``phase_clk``
     - out
     - 50 MHz
     - forwarded clock of the phase port
   * - ``phase_code[7:0]``, ``phase_strobe``
     - out
     - ``phase_clk``
     - delay-line code and its update strobe
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - both low in function; see Test

Electrodes are numbered 0 to 3. ADC A gives electrode 0 in the word
launched after the rising edge of ``adc_a_clk`` and electrode 1 in the word
launched after the falling edge. ADC B gives electrodes 2 and 3 in the same
way. The data is valid from 4.0 ns to 1.0 ns after the next edge, and each
word is captured on the opposite edge of its own clock. One ADC sample is
the pair of words launched after a rising edge and the falling edge that
follows it.

Output ports
~~~~~~~~~~~~

``res_clk`` and ``phase_clk`` toggle from the release of reset on, at
50 MHz, with their data changing at the core clock edge on which the
forwarded clock falls. The board samples data on the rising edge of the
forwarded clock.

Phase port. Each processed bunch gives one ``phase_strobe`` pulse, one
``phase_clk`` period long, with ``phase_code`` showing the code after that
bunch. For an invalid bunch this is the previous strobe's code, changed only
by a ``SERVO_LOAD`` that acted since the previous bunch's update and, from
release 1.2, by the limits (see Servo). ``phase_code`` holds between
strobes, and is 0x80 after reset.

Result port. Each processed bunch sends its result record (see Records) as
16 bytes on consecutive ``res_clk`` periods with ``res_valid`` high: word
0 first, each word least significant byte first. Between records
``res_valid`` is low and ``res_data`` is 0. A record starts at most 40 core
cycles after the bunch's ``phase_strobe``.

SPI frames
----------

The port uses SPI mode 0: SCK idles low, both sides sample on the rising
edge, and bits go most significant first. ``spi_cs_n`` falls at least 20 ns
before the first rising SCK edge, may rise half an SCK period after the
last rising edge, and stays high at least one SCK period between frames.
Bits are counted from 0 at the first rising edge of the frame.

.. list-table::
   :header-rows: 1

   * - Bits
     - Write frame (48 bits)
     - Read frame (56 bits)
   * - 0
     - 0
     - 1
   * - 1 to 15
     - word address, bit 14 first
     - word address, bit 14 first
   * - 16 to 23
     - data bits 31 to 24
     - turnaround, MOSI ignored
   * - 24 to 47
     - data bits 23 to 0
     - read data bits 31 to 8 on MISO
   * - 48 to 55
     -
     - read data bits 7 to 0 on MISO

A write takes effect once bit 47 is sampled. Bits after it are ignored,
and a frame that ends earlier is dropped. The slave drives MISO bit n from
the rising SCK edge of bit n - 1 until the rising edge of bit n, so the
first read data bit appears at the rising edge of bit 23. MISO is 0
outside the read data field and while ``spi_cs_n`` is high.

A read request leaves the SPI domain at the rising edge of bit 15, and the
read word is loaded into the shift register at the rising edge of bit 23.
The acknowledge takes two of these eight SCK periods to cross back, so at
20 MHz the core has 30 cycles to fetch the word. Register reads need 6 and
memory reads at most 24 (the longest is a ring read behind a 16-cycle
window write), so every read completes within the turnaround at any SCK
rate up to 20 MHz. A read that has not completed by bit 23 shifts out 0.

Frames may follow each other with the minimum gap. A write is held in the
SPI domain until the core has taken it, which is within 6 core cycles.
A high ``spi_cs_n`` clears only the frame state (bit counter, shift
register, MISO), so raising it at the earliest legal time never loses a
completed write.

Address map
-----------

Addresses are 15-bit word addresses of 32-bit words. A 64-bit memory word
takes two addresses: the even one holds bits 31 to 0 and the odd one bits
63 to 32. Unmapped addresses read 0 and ignore writes. The registers lie
at the bottom of the register block 0x0000 to 0x0FFF, and the rest of that
block is unmapped.

Reset leaves the memories as they were, except for two writes that may be
under way when ``rst_n`` falls:

- The result record being stored may be left with cleared or mixed data in
  either of its two words.
- A committed template or fit-constant word that still waits in the write
  buffer is dropped.

.. list-table::
   :header-rows: 1

   * - Address
     - Window
     - Width
     - Access
     - Reset
   * - 0x0000 to 0x0015
     - registers (0x0000 to 0x0014 on the 8-lane part)
     - 32
     - see Registers
     - see Registers
   * - 0x1000 to 0x13FF
     - templates: {m, set, g, t, half}
     - 32
     - read and write
     - none
   * - 0x2000 to 0x23FF
     - fit constants: {set, phase, electrode, half}
     - 32
     - read and write
     - none
   * - 0x4000 to 0x5FFF
     - post-mortem ring: {window, sample, half}
     - 32
     - read only
     - none
   * - 0x6000 to 0x63FF
     - results: {slot, word, half}
     - 32
     - read only
     - none

Templates. An address in the template window names a set, a tap t and a
quad q = 2g + m of four phases. Its word holds, in bits 16k+15 to 16k, tap t
of phase 4q + k (k = 0 to 3) as a 16-bit signed number. Software sees the
same window on both parts, so one template file loads into either. The
8-lane part stores quad q in template macro m at word {set, g, t}. The
16-lane part stores it in macro q mod 4 at word {set, q div 4, t}, which its
decoder reaches by permuting the address bits. A read returns the word as
written on both parts.

Fit constants. The word at {set, p, e} holds the 21-bit signed constants
c1 (bits 20 to 0), c2 (41 to 21) and c3 (62 to 42) of phase p and
electrode e. Bit 63 is stored and read back, and the fitter ignores it.

Memory writes. A write to the even address is held in a staging register,
and the write to the odd address joins the staged half to it and commits
the 64-bit word. One staging register serves both windows. Reset clears
it, and otherwise only an even-address template or fit-constant write
changes it. A template or fit-constant word of set S is committed only
if processing is idle (``STATUS.IDLE`` = 1), or if S is neither
``CONTROL.ACTIVE_SET`` nor the set of a bunch that still holds the window
(from its acceptance to the window's release after the fitter's last
read). Otherwise the word is dropped and ``REJECT_COUNT`` counts it. A
committed word waits in a one-word buffer for a cycle outside every
bunch's reads, from the bunch's start to the window's release. Because the correlator's run starts at least 16 cycles after
the previous bunch's fitter ends, a committed word is always written before
the next bunch reads that macro, also when ``CONTROL.ACTIVE_SET`` is
switched to S while the word waits.

Memory reads. Template and fit-constant words are read only while
``STATUS.IDLE`` is 1, and read 0 otherwise. Ring and result words are
read at any time. A ring or result read waits for a cycle that the ring or
result writer leaves free, and returns the word as it is at that cycle. A
template or fit-constant read waits while a committed word for its macro
is still in the buffer, so it returns the newest word.
During BIST every memory window reads 0 and ignores writes.

Registers
~~~~~~~~~

Width counts the implemented bits from bit 0. Higher bits and fields not
listed read 0, and writes to them are ignored. A register keeps its reset
value until it is written or its source changes. ``STATUS.ALIGN_VALID``
and ``ALIGN_STATUS`` change without any access, soon after the reset
release, once both ADC ports have started. Counters are 32 bits, stop at
their maximum, and clear on ``COMMAND.CLEAR_COUNTS``. A clear in the same
cycle as a counted event wins. The other ``COMMAND`` bits act from the
cycle after the write, so a window that an ``ADC_RESYNC`` aborts counts
after a ``CLEAR_COUNTS`` written with it.

The core takes each register access in one core cycle. A read returns the
value of that cycle, so an event or status change in the same cycle shows
at the next read. A write takes effect at the end of its cycle, so a
trigger or bunch step in that cycle still sees the old value.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Width
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 32
     - 0x5342504D
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 3
     - 0
     - 0 ``ENABLE``, 1 ``SERVO_ENABLE``, 2 ``ACTIVE_SET``
   * - 0x02
     - ``COMMAND``
     - W
     - 5
     - 0
     - 0 ``ADC_RESYNC``, 1 ``BIST_START``, 2 ``RING_REARM``,
       3 ``CLEAR_COUNTS``, 4 ``SERVO_LOAD``; each bit written 1 acts once,
       and the register reads 0
   * - 0x03
     - ``STATUS``
     - R
     - 8
     - 0x1
     - 0 ``IDLE``, 1 ``BIST_BUSY``, 2 ``BIST_DONE``, 3 ``BIST_FAIL``,
       4 ``RING_FROZEN``, 5 ``ALIGN_VALID``, 6 ``SET_IN_USE``,
       7 ``RESYNC_BUSY``
   * - 0x04
     - ``PRETRIGGER``
     - RW
     - 4
     - 4
     - 3:0 samples before the trigger, values over 8 act as 8 and read
       back as written
   * - 0x05
     - ``THRESHOLD``
     - RW
     - 32
     - 0
     - 31:0 unsigned peak threshold
   * - 0x06
     - ``SERVO``
     - RW
     - 20
     - 0
     - 7:0 ``KP`` (unsigned), 15:8 ``KI`` (unsigned), 19:16 ``TARGET``
   * - 0x07
     - ``PHASE_INIT``
     - RW
     - 8
     - 0x80
     - 7:0 code loaded by ``SERVO_LOAD``
   * - 0x08
     - ``ALIGN``
     - RW
     - 7
     - 0
     - 1:0 ``DELAY_A``, 3:2 ``DELAY_B``, 6:4 ``AB_PHASE`` (signed, 5 ns
       units)
   * - 0x09
     - ``ALIGN_STATUS``
     - R
     - 6
     - 0
     - 3:0 measured offset (signed samples), 4 valid, 5 out of range
   * - 0x0A
     - ``BUNCH_COUNT``
     - R
     - 32
     - 0
     - processed bunches
   * - 0x0B
     - ``OVERRUN_COUNT``
     - R
     - 32
     - 0
     - triggers dropped because a window was still in use
   * - 0x0C
     - ``DROP_COUNT``
     - R
     - 32
     - 0
     - triggers dropped while disabled, in BIST, in resync or before the
       history was fresh, and windows aborted by a resync
   * - 0x0D
     - ``REJECT_COUNT``
     - R
     - 32
     - 0
     - template and fit-constant writes dropped by the set rule (writes
       ignored during BIST are not counted)
   * - 0x0E
     - ``PHASE``
     - R
     - 15
     - 0x80
     - 7:0 phase code, 13:8 last peak index, 14 last bunch valid
   * - 0x0F
     - ``PEAK_LOW``
     - R
     - 32
     - 0
     - bits 31:0 of the last peak value
   * - 0x10
     - ``PEAK_HIGH``
     - R
     - 2
     - 0
     - 1:0 bits 33:32 of the last peak value
   * - 0x11
     - ``POINTERS``
     - R
     - 16
     - 0
     - 7:0 next result slot, 15:8 next ring window
   * - 0x12
     - ``BIST_RESULT``
     - R
     - 8 (10 from release 2.0)
     - 0
     - 7:0 fail per macro (template 0, template 1, fit, results, ring 0
       to 3); from release 2.0, 9:0 fail per macro (template 0 to 3, fit,
       results, ring 0 to 3)
   * - 0x13
     - ``SCRATCH``
     - RW
     - 32
     - 0
     - 31:0 free
   * - 0x14
     - ``PHASE_LIMITS``
     - RW
     - 16
     - 0xFF00
     - 7:0 ``CODE_MIN``, 15:8 ``CODE_MAX`` (from release 1.2, which adds
       this register; release 1.1 reads 0 here and ignores writes)
   * - 0x15
     - ``PART_ID``
     - R
     - 32
     - 16
     - constant, the lane count (from release 2.0, which adds this
       register; the 8-lane part reads 0 here and ignores writes)

``ENABLE`` and ``ACTIVE_SET`` take effect at the next accepted trigger.
``STATUS.IDLE`` is 1 when ``ENABLE`` is 0 and no bunch is in flight (no
window filling or being processed and no record being written or sent on
``res_``). ``SET_IN_USE`` is the set of the last accepted bunch.

Processing
----------

Window. A rising edge of ``trigger`` is accepted when ``ENABLE`` is 1, the
window is free, no BIST or resync is running, and the history is fresh. The
history is fresh once at least one sample, and at least ``PRETRIGGER``
samples, have been paired since the last reset or resync. The one sample
matters with ``PRETRIGGER`` 0, because a trigger that came before the
pairing had started would otherwise open a window whose first sample was
taken after its own. A trigger that is not accepted is dropped and counted:
in ``DROP_COUNT`` when processing is disabled, in BIST, in resync (from the
cycle after the command's write) or before the history is fresh, else in
``OVERRUN_COUNT`` when the window is in use. A trigger in the cycle of a
resync that aborts a window counts twice in ``DROP_COUNT``. An accepted
window holds 16 paired samples ``x_e[t]`` (t = 0 to 15), of which the first
``PRETRIGGER`` were paired before the acceptance. The trigger and ADC
clocks are asynchronous to the core, so the window's first sample is known
only to within one sample of the trigger time. The window becomes free once
the fitter has read it (see Parts for the time), so triggers at the part's
bunch spacing are all accepted, and closer ones may be dropped as overruns.

Sum and flags. ``s[t] = x_0[t] + x_1[t] + x_2[t] + x_3[t]`` as a 14-bit
signed number. A sample is at full scale when it is 2047 or -2048.

Correlation. For each phase p = 0 to 63,
``c_p = sum over t of s[t] * h_p[t]``, exact, as a 34-bit signed number,
with ``h_p`` taken from the set fixed at acceptance. The peak index ``p*``
is the p with the largest ``c_p``, the lowest such p on a tie.

Validity. The bunch is valid when ``c_p*`` is greater than ``THRESHOLD``
(taken as unsigned) and no window sample is at full scale.

Servo. For every processed bunch the error is
``e = (p* mod 16) - TARGET`` taken modulo 16 as a signed 4-bit number
(-8 to 7). The servo keeps a 16-bit unsigned accumulator ``acc`` and the
last error ``e_prev``, and holds ``acc`` between ``L = CODE_MIN * 256`` and
``H = CODE_MAX * 256 + 255``. A ``CODE_MAX`` below ``CODE_MIN`` acts as
equal to it, so the code is then held at ``CODE_MIN``. Every processed
bunch writes ``acc``. For a valid bunch with ``SERVO_ENABLE`` = 1:
``acc = clamp(acc + KP * (e - e_prev) + KI * e, L, H)`` and
``e_prev = e``. For any other bunch ``acc = clamp(acc, L, H)`` and
``e_prev`` holds. ``phase_code`` is ``acc[15:8]``. At the reset value of
``PHASE_LIMITS`` (L = 0, H = 65535) the servo behaves as in release 1.1.
Reset sets ``acc`` to 0x8000 and ``e_prev`` to 0, and ``SERVO_LOAD`` sets
``acc`` to ``clamp(PHASE_INIT * 256, L, H)`` and ``e_prev`` to 0. A
``SERVO_LOAD`` that meets a bunch's update acts right after it: that
bunch's strobe shows the updated code, ``PHASE`` shows the loaded code at
once, and the pins show it at the next strobe.

Gains, target, threshold and ``SERVO_ENABLE`` are sampled when the peak is
known. The limits are sampled two core cycles later, at the core clock edge
that writes ``acc``, which comes one or two core cycles before the bunch's
``phase_strobe`` rises at its pin. A load takes the limits at the edge on
which it acts. A ``PHASE_LIMITS`` write taken in the cycle that ends at
that edge is therefore not used by that bunch or load, and acts from the
next one. A write of the limits never moves ``acc`` by itself. When new
limits exclude the code, ``PHASE`` and ``phase_code`` keep it until the
next bunch, valid or not, or the next ``SERVO_LOAD`` brings ``acc``
inside, and that bunch's strobe sends the new code as usual.

A ``SERVO_LOAD`` meets a bunch's update when the cycle after its write falls
anywhere from the cycle whose edge samples the gains to the one whose edge
writes ``acc``. In ``PHASE`` the peak index and the valid bit change when
the peak is known, as do ``PEAK_LOW`` and ``PEAK_HIGH``, and the code
changes two core cycles later, with ``acc``. A read between the two shows
the new peak with the old code.

Fit. With ``h = h_p*`` of the bunch's set, for each electrode e:

- ``H_e = sum over t of h[t] * x_e[t]`` (32-bit signed) and
  ``X_e = sum over t of x_e[t]`` (16-bit signed)
- ``G_e = H_e >>> 14`` (arithmetic shift, rounding down)
- ``A_e = sat14((c1 * G_e - c2 * X_e) >>> 16)`` and
  ``B_e = sat14((c3 * X_e - c2 * G_e) >>> 16)``

where c1, c2 and c3 are the constants of {set, p*, e} and ``sat14``
saturates to -8192 to 8191. With templates scaled so that 16384 is unit
amplitude, the constants of a template with sums ``S1 = sum h/16384`` and
``S2 = sum (h/16384)^2`` and gain g are ``c1 = 65536 * 16 / (g * D)``,
``c2 = 65536 * S1 / (g * D)`` and ``c3 = 65536 * S2 / (g * D)`` with
``D = 16 * S2 - S1^2``, rounded to the nearest integer.

Records
~~~~~~~

Result record, two 64-bit words, stored in result slot
(bunch number mod 256), words 0 and 1:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 13:0, 27:14, 41:28, 55:42
     - A_0, A_1, A_2, A_3
   * - 0
     - 61:56
     - p*
   * - 0
     - 62
     - a window sample was at full scale
   * - 0
     - 63
     - valid
   * - 1
     - 13:0, 27:14, 41:28, 55:42
     - B_0, B_1, B_2, B_3
   * - 1
     - 63:56
     - bunch number mod 256

Bunch numbers count processed bunches from 0 after reset. Ring window
numbers count windows written to the ring from 0 after reset.

Post-mortem ring word, one per window sample, at {window mod 256, t}:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0, 23:12, 35:24, 47:36
     - x_0[t], x_1[t], x_2[t], x_3[t]
   * - 61:48
     - s[t]
   * - 62
     - a sample at t is at full scale
   * - 63
     - t equals ``PRETRIGGER`` (the trigger's sample)

Freeze. A rising edge of ``freeze`` stops the ring once the window being
copied, if any, is complete. A window is copied into the ring from the
cycle in which its last sample is paired. A freeze edge before or in that
cycle keeps the window out of the ring, and a later one lets its copy
finish. A rearm with ``freeze`` low also cancels a freeze that still waits
for its window. The ring then stays frozen
(``STATUS.RING_FROZEN`` = 1) until ``COMMAND.RING_REARM`` is written while
``freeze`` is low, and ``POINTERS`` shows the next window number. A rearm
while ``freeze`` is high is ignored. Processing, results and the servo go on
while the ring is frozen.

ADC alignment
-------------

After each reset or resync both ADC ports start from their first sample.
The core timestamps each port's start on both core clock edges (5 ns
steps), takes the difference, subtracts ``AB_PHASE`` (the programmed lag of
``adc_b_clk`` behind ``adc_a_clk``), and rounds to whole samples. That
offset k (``ALIGN_STATUS``) is the number of samples by which B started
after A. Pairing drops the first k samples of A (or -k of B), then
``DELAY_A`` further samples of A and ``DELAY_B`` of B. An offset outside -3
to 3 sets the out-of-range bit and is clamped. The rounding is correct
while ``AB_PHASE`` is within 2.5 ns of the true clock phase, and halves
round up.

A port may start late. Once one port has run 8 core cycles with the other
silent, the early port drops the samples that are certain to go (3 plus
its delay). If the other is still silent at 10 cycles, ``ALIGN_STATUS``
shows an offset of 3 (or -3) with the out-of-range bit, the early port's
FIFO is emptied until the late port starts, and both delays are dropped
from there, so the 8-word FIFOs never overflow. ``ALIGN_STATUS`` reads 0
during a resync's 8-cycle hold and is then set as after a reset, so a port
that is still silent shows as late.

Resets and resync
-----------------

.. list-table::
   :header-rows: 1

   * - Event
     - What is cleared
     - What the other side sees
   * - ``rst_n`` low
     - everything, in every domain; registers to their reset values
     - outputs low but ``phase_code`` (0x80), forwarded clocks stopped;
       a frame that overlaps the reset is ignored until ``spi_cs_n`` rises
   * - ``COMMAND.ADC_RESYNC``
     - both ADC ports, both FIFO read sides and the pairing, for 8 core
       cycles; ``STATUS.RESYNC_BUSY`` is set until both ports restart
     - a window that is not yet complete is aborted (no servo update,
       strobe, record or ring entry) and counted in ``DROP_COUNT``; a
       complete window finishes normally; triggers are dropped until the
       history is fresh again
   * - ``spi_cs_n`` high
     - the SPI bit counter, shift register and MISO
     - a completed write still reaches the core

The reset is released through a synchronizer in the core and each ADC
domain. After its release a trigger edge is accepted only once the
history is fresh (see Processing), and a trigger held high through the
release is not an edge. Likewise ``freeze`` held high through the
release does not freeze the ring. An SPI frame may start 2 core cycles
after ``rst_n`` rises.

BIST
----

``COMMAND.BIST_START`` is taken only while ``STATUS.IDLE`` is 1, and is
ignored otherwise. A ``BIST_START`` that is taken clears ``BIST_DONE``,
``BIST_FAIL`` and ``BIST_RESULT``. BIST runs March C- on every SRAM macro
together (8 on the 8-lane part, 10 on the 16-lane part), each to its own
depth, through their BIST ports, then sets ``BIST_DONE`` and, for each
failing macro, its ``BIST_RESULT`` bit and ``BIST_FAIL``. Bit 0 of
``BIST_RESULT`` is template 0 on both parts, and the other macros follow in the order of the register
table. BIST destroys every memory's contents, so templates and fit
constants must be loaded again. Triggers during BIST are dropped and
counted. It takes 10,252 core cycles on both parts, since the 1024-word
ring macros set its length.

Test
----

With ``test_mode`` = 1 every clock domain runs from ``core_clk`` and the
reset synchronizers are bypassed. With ``scan_en`` = 1 as well, eight scan
chains shift at up to 25 MHz from ``adc_a_data[i]`` to ``res_data[i]``.
``res_clk`` and ``phase_clk`` pass through the same test multiplexer as
the data. During shift ``rst_n`` must be high and ``spi_cs_n`` low,
because both clear SPI-domain flops asynchronously.

Register map in the testbench
-----------------------------

``make check-register-map`` holds the address map and register tables
above to the RTL's decode, widths, access and reset values, and lists the
registers that the testbench runs read and write. The check is told the
release of the RTL, and elaborates the core with the lane count that the
part's top gives it, which must be 8 for releases 1.1 and 1.2 and 16 for
release 2.0. Rows marked as from a later release must be absent from the
decode, and the register window then ends below them. A width or field list
marked as from release 2.0 replaces the one before it from that release on.
No register is left that no run reads or writes. Every readable register is
read and every writable one written by at least one run.

From release 1.2 the limits run writes the inverse of its value to every
read-only register, which must read back unchanged. It also writes the
addresses 0x15, 0x16, 0x1F, 0x34 and 0x94 beside ``PHASE_LIMITS``, which
must read 0, except 0x15 on the 16-lane part, where ``PART_ID`` must still
read 16. ``SCRATCH`` and ``PHASE_LIMITS`` must keep their values through
writes of the other and of those addresses.
In release 1.1 writes to a read-only register are shown to be ignored only
for ``ID``, ``BUNCH_COUNT``, ``PHASE`` and ``BIST_RESULT``, and no run
writes these read-only registers:

- ``STATUS``, ``ALIGN_STATUS``
- ``OVERRUN_COUNT``, ``DROP_COUNT``, ``REJECT_COUNT``
- ``PEAK_LOW``, ``PEAK_HIGH``, ``POINTERS``

No run writes to the post-mortem ring or results windows either.
