.. ===========================================================================
.. interface.rst    Skagway-OPD ports, frames and registers
.. ===========================================================================

===================================
Skagway-OPD interface specification
===================================

1 Overview
==========

Skagway-OPD takes the samples of one 80 MHz segment on an AXI4-Stream port,
passes a 128-bit cascade record from west to east with its own verdict bytes
merged in, and is configured through an 8-bit register ring on its own
clock. This document gives everything that is seen at the ports and registers.
The algorithms behind the verdicts are given in the Skagway-OPD design
specification.

2 Ports
=======

The ports are listed in Table 1 by edge.

.. table:: Table 1. Ports

   ====== ================== ===== ===== ========== ================================
   Edge   Port               Dir   Bits  Clock      Function
   ====== ================== ===== ===== ========== ================================
   North  s_axis_tdata       in    128   clk        four antennas of 16-bit I/Q
   North  s_axis_tuser       in    2     clk        subchannel, 0 lowest in frequency
   North  s_axis_tvalid      in    1     clk        beat valid
   North  s_axis_tready      out   1     clk        beat accepted when both are high
   West   casc_in            in    128   clk        cascade record from the west
   West   ring_in_data       in    8     ring_clk   ring byte
   West   ring_in_valid      in    1     ring_clk   ring byte valid
   East   casc_out           out   128   clk        cascade record to the east
   East   ring_out_data      out   8     ring_clk   ring byte
   East   ring_out_valid     out   1     ring_clk   ring byte valid
   South  clk                in    1                main clock, 941 ps
   South  ring_clk           in    1                ring clock, 10 ns
   South  rst_n              in    1     async      main reset, active low
   South  ring_rst_n         in    1     async      ring reset, active low
   South  scan_en            in    1     clk        scan shift enable
   South  scan_in            in    8     clk        chains 0 to 6 on clk, chain 7 on ring_clk
   South  scan_out           out   8     clk        chains 0 to 6 on clk, chain 7 on ring_clk
   ====== ================== ===== ===== ========== ================================

``scan_en`` is 0 in functional operation. The scan chains are inserted in the
layout, so in the RTL ``scan_out`` is 0 and ``scan_in`` is unused.

3 Sample stream
===============

A beat carries one sample of one subchannel for four antennas. Antenna a
occupies ``s_axis_tdata[32a+31:32a]``, with I in the lower and Q in the upper
16 bits, both two's complement. ``s_axis_tuser`` names the 20 MHz subchannel.
At line rate each subchannel delivers one beat every 50 ns (53.125 cycles),
so the port carries 80 million beats a second.

``s_axis_tready`` is a register output that is low exactly while the main
domain's logic is in reset. It falls at the second or third rising edge of
``clk`` after ``rst_n`` falls and rises at the fourth or fifth edge after
``rst_n`` rises. A beat accepted before it falls is taken by the running
logic and then discarded by the reset. Any low pulse on ``rst_n`` that the
reset synchronizer captures resets the whole domain, however short.

Beats of one subchannel must be at least 40 cycles apart, and that spacing
may be sustained. The detector of a subchannel holds two pending samples. A
beat that arrives while both are full is still stored, but the detector skips
it and sets the subchannel's overrun flag in ``STATUS``.

4 Cascade record and verdict byte
=================================

Byte i of the 128-bit record (bits 8i+7 to 8i) belongs to 20 MHz subchannel i
of the 320 MHz channel. The instance with segment index s owns bytes 4s to
4s+3, and byte 4s+j carries the verdict of its subchannel j. ``casc_out``
equals ``casc_in`` two cycles earlier, with the own bytes replaced while the
ownership bit (``OWN`` register) is set and the main domain is out of reset.
Because the merge feeds the east register, ``casc_out`` drops the own bytes
one edge after ``s_axis_tready`` falls (the third or fourth rising edge after
``rst_n`` falls) and carries them again one edge after it rises. The record
registers are not reset, so an instance in reset still forwards the verdicts
of the others.

An own byte holds the verdict of the packet in progress on its subchannel, or
of the last one, from the cycle it is written until the next packet is
detected there (the detector enters its STF state). Detection clears bits 6:0
to 0 (class NONE) and keeps TOGGLE, at most 48 cycles after the beat with the
sample that completes detection was accepted, measured at ``casc_out``. Bits
6:0 are 0 exactly when no verdict stands, so a MAC acts on CLASS leaving NONE
and must not act on a byte whose CLASS is NONE. A detection without a verdict
(no L-LTF found) leaves the byte at NONE. The toggle bit also marks each new
verdict, since it inverts with every verdict of the subchannel. Because the
next detection needs 32 samples in the IDLE state and a verdict is written
within 800 cycles (16 samples), a verdict is never written after the next
detection of its subchannel. The fields are given in Table 2.

.. table:: Table 2. Verdict byte

   ====== ========= =====================================================
   Bits   Field     Meaning
   ====== ========= =====================================================
   7      TOGGLE    inverts with each new verdict, 0 after reset
   6:4    CLASS     verdict class, Table 3
   3:2    FORMAT    0 legacy, 1 HE SU, 2 HE MU, 3 EHT
   1      SRG       the color is an SRG member (SR_ALLOWED, SR_BLOCKED)
   0      UL        UL flag of the signal field (classes 2 to 5)
   ====== ========= =====================================================

SRG and UL are 0 where the table gives no meaning. A SIG_ERROR from the
signal field keeps the FORMAT found from RL-SIG. The verdict classes are
given in Table 3.

.. table:: Table 3. Verdict classes

   ===== =============== ============================================================
   Code  Class           Condition
   ===== =============== ============================================================
   0     NONE            no verdict since reset or since the last detection
   1     LEGACY          valid L-SIG, not repeated
   2     INTRA_BSS       color equals OWN_COLOR
   3     SR_ALLOWED      OBSS color, RSSI below the OBSS-PD level
   4     SR_BLOCKED      OBSS color, RSSI at or above the OBSS-PD level
   5     UNKNOWN_COLOR   OBSS color without a valid table entry
   6     SIG_ERROR       L-SIG parity or rate failed, or the signal field CRC failed
   ===== =============== ============================================================

A verdict reaches ``casc_out`` at most 800 cycles after the beat that carries
the last sample of HE-SIG-A2 or U-SIG-2 as sent, 319 samples after the first
sample of L-SIG, whatever the timing estimate. A LEGACY verdict or a
SIG_ERROR from L-SIG has the same bound, counted from the last sample of
RL-SIG or L-SIG. ``casc_out`` follows ``casc_in`` by 2 cycles.

5 Ring
======

5.1 Frames
----------

The ring is a chain of byte links on ``ring_clk``. A frame is one unbroken
run of exactly seven cycles with ``ring_in_valid`` high, and frames are
separated by at least 16 idle cycles. A node starts a frame only on a valid
byte that follows a cycle with ``ring_in_valid`` low. A run that ends before
its seventh byte, or goes on past it, is discarded: the node neither executes
nor forwards it, and waits for the next start. A node samples
``ring_in_valid`` in reset too, so after its ring reset it never starts in the
middle of a frame, and it takes a frame whose first byte comes in the first
cycle after the reset ends. A discarded frame never returns to the ring's master,
which must time out and send it again. The bytes are given in Table 4.

.. table:: Table 4. Ring frame

   ====== ========= ================================================================
   Byte   Field     Content
   ====== ========= ================================================================
   0      HOP       instances still to pass before the target
   1      CONTROL   bits 1:0 command, bit 2 DONE, bit 3 NACK, bits 7:4 passed unchanged
   2      ADDRESS   register address, or BSS color (bits 5:0) for table commands,
                    which ignore bits 7:6
   3 to 6 DATA      32-bit data, byte 3 least significant
   ====== ========= ================================================================

The commands are 0 register read, 1 register write, 2 table read and 3 table
write.

5.2 Forwarding and execution
----------------------------

Every instance sends each frame on ``ring_out`` starting exactly 15 cycles
after its first byte arrived, with HOP decremented modulo 256. An instance
executes the frame when HOP is 0 on arrival and both DONE and NACK are 0:

- With the main domain out of reset, it executes the command and sets DONE.
  A read replaces DATA with the value read. A write leaves DATA unchanged.
- With the main domain in reset, it sets NACK and changes nothing else.

A write to a read-only or unused address, or a read of an unused address
(which returns 0), still sets DONE. ``ring_out_valid`` is a register output
that is 0 while the ring domain's logic is in reset, from the third or fourth
rising edge of ``ring_clk`` after ``ring_rst_n`` falls to the fourth or fifth
after it rises. A frame in progress is then cut short, and the next node
discards it (5.1).

The ring node issues a command to the main domain at the seventh ``ring_clk``
edge after the edge that samples the frame's first byte. A register command
is executed at the third or fourth rising edge of ``clk`` after that, and the
registers of the main domain take their reset values at the third or fourth
rising edge of ``clk`` after ``rst_n`` falls, one edge after
``s_axis_tready``. DONE means that the command was executed before that
edge, even when the reset then restores the register it wrote, and NACK
means that it was not executed. A command issued while the main domain is in
reset gets NACK. A main reset of any width never leaves the ring node
waiting. The main domain keeps its configuration through a ring reset, and a
ring reset never causes a command to be executed.

6 Registers
===========

Registers are 32 bits wide. Fields not listed read as 0 and ignore writes.
The main domain's reset restores the reset values and clears every color's
valid bit. The registers are listed in Table 5. In the addresses, i is the
subchannel (0 to 3).

.. table:: Table 5. Registers

   ========= ================ ====== ============ =============================================
   Address   Name             Access Reset        Fields
   ========= ================ ====== ============ =============================================
   0x00      ID               RO     0x4F504401   block identifier
   0x01      OWN              RW     0            5:0 OWN_COLOR, 9:8 SEGMENT, 16 OWNERSHIP
   0x02      LEVELS           RW     0x00009CAE   7:0 NON_SRG_LEVEL, 15:8 RSSI_OFFSET (dBm, signed)
   0x03      DETECT           RW     0x01400040   15:0 MIN_POWER, 27:16 HOLD_OFF (samples)
   0x04      STATUS           W1C    0            3:0 overrun flag of subchannel i
   0x05      VALID_LO         RO     0            valid bits of colors 31 to 0
   0x06      VALID_HI         RO     0            valid bits of colors 63 to 32
   0x10+i    LAST_INFO        RO     0            7:0 RSSI, 13:8 color, 15:14 FORMAT,
                                                  18:16 CLASS, 19 UL, 20 SRG
   0x14+i    TIMING           RO     0            15:0 n_ref, the sample index of L-SIG
   0x18+i    CFO              RO     0            19:0 carrier step w (signed)
   0x1C+i    EXTRA_SOFT1      RO     0            soft bits of SIGA1 on tones -28, -27, 27, 28
                                                  in bits 4:0, 9:5, 14:10, 19:15
   0x20+i    EXTRA_SOFT2      RO     0            the same for SIGA2
   ========= ================ ====== ============ =============================================

LAST_INFO is written with every verdict of subchannel i, with the RSSI of the
packet and the color and UL flag of its signal field (0 where there is none or
where the field failed its CRC). LAST_INFO and the hit count of a verdict are
written before its byte appears on ``casc_out``. TIMING and CFO are written
when a packet's timing is found, within 800 cycles after the beat of the
sample that ends the detector's LTF state (n_ref + 1 after the edge exit,
n_ref + 1 to n_ref + 64 after the half-maximum exit). EXTRA_SOFT1 and EXTRA_SOFT2 are written once by
every SIGA1 and SIGA2 job, within 800 cycles after the beat of the last
sample of its window (n_ref + 235 or n_ref + 315), so a read returns the
value of one job. A STATUS bit that
is set by an overrun in the cycle it is written with 1 stays set.

7 Color table
=============

The color table holds one 28-bit word for each BSS color, given in Table 6.
Its contents are not cleared by reset. A color is valid once a table write has
reached it since the last main reset, and no OBSS decision is made for a color
that is not valid (class UNKNOWN_COLOR).

.. table:: Table 6. Color table word

   ====== =============== ==========================================
   Bits   Field           Meaning
   ====== =============== ==========================================
   7:0    OBSS_PD_LEVEL   dBm, signed, used when SRG is set
   8      SRG             the color belongs to the spatial-reuse group
   27:9   HIT_COUNT       OBSS packets of this color, saturating
   ====== =============== ==========================================

A table write sets all 28 bits and the color's valid bit. A table read
returns the word in DATA bits 27:0.

8 Ordering
==========

Requests that meet on one address or resource are resolved as follows.

- A ring table write or read and a hit-count update of the same color: the
  update's read-modify-write completes first and the ring access follows, so
  a write is never lost and the count of the written word is the one written.
  A ring access that reaches the table before the update's read is seen by
  the update.
- Ring accesses and hit-count updates of different colors: the order is free.
- The ingest write and a detector or FFT read on one sample buffer: the write
  takes the cycle and the read follows in a later cycle. The order of a
  detector read and an FFT read is free, and neither changes the data.
- An estimate read-modify-write and a combining read: the estimate SRAM
  serves the lane outputs in their order, so the read of a word always sees
  every earlier write to it.
- Two ring commands never overlap, because each instance executes a frame
  before it forwards it.
- A ``DETECT`` or ``LEVELS`` write and the samples in the detectors: the
  write applies to every sample accepted more than 10 cycles after the
  ``clk`` edge that executes it, and to none accepted more than 64 cycles
  before that edge. A sample accepted in between may take either value.
  NON_SRG_LEVEL is used by the classifier instead, and applies to the
  decisions made after that edge.
