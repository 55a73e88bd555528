Salp-PFB interface
==================

This is what you see at the ports and registers of ``salp_pfb``. The function
behind it, bit-true, is in *Salp-PFB specification*, whose terms (edge k, cut,
frame, live, emitted) are used here.

Ports
-----

All functional ports except the resets are synchronous to the clock named in
the table. Inputs are sampled at the rising edge, and outputs change after it.

===================  =====  =========  ========  ==========================================
Port                 Dir    Width      Clock     Function
===================  =====  =========  ========  ==========================================
clk_core             in     1                    core clock, 75 MHz
pclk                 in     1                    APB clock, 50 MHz, asynchronous
rst_core_n           in     1          async     core reset, active low
presetn              in     1          async     APB reset, active low
smp_valid            in     1          clk_core  a sample is offered in this cycle
smp_beam             in     2          clk_core  its beam
smp_i, smp_q         in     8 each     clk_core  its I and Q, two's complement
apb_psel             in     1          pclk      APB3 select
apb_penable          in     1          pclk      APB3 access phase
apb_pwrite           in     1          pclk      1 for a write
apb_paddr            in     13         pclk      byte address; bits 1:0 are ignored
apb_pwdata           in     32         pclk      write data
apb_prdata           out    32         pclk      read data, 0 outside a read's last cycle
apb_pready           out    1          pclk      transfer completes in this cycle
apb_pslverr          out    1          pclk      transfer failed, with pready
bin_valid            out    1          clk_core  a bin is delivered in this cycle
bin_i, bin_q         out    16 each    clk_core  rotated bin, two's complement
bin_beam             out    2          clk_core  beam of the bin
bin_index            out    6          clk_core  bin number c
bin_carrier          out    6          clk_core  carrier ordinal within the beam
bin_last             out    1          clk_core  last bin of its carrier
sdi_valid            in     1          clk_core  soft-decision word valid
sdi_data             in     128        clk_core  soft-decision word
sdo_valid            out    1          clk_core  sdi_valid two cycles later
sdo_data             out    128        clk_core  sdi_data two cycles later, held while invalid
test_mode            in     1          static    1 in both scan modes
scan_en              in     1          both      1 in scan shift
scan_in              in     8          both      scan chain inputs; chain 7 is on pclk
scan_out             out    8          both      scan chain outputs, 0 while test_mode is 0
===================  =====  =========  ========  ==========================================

Outputs while idle
^^^^^^^^^^^^^^^^^^

While ``bin_valid`` is 0, every ``bin_*`` output is 0. While no APB read
completes, ``apb_prdata`` is 0. ``apb_pready`` and ``apb_pslverr`` are 1 only
in the cycle that completes a transfer. ``sdo_data`` holds the last word that
was valid.

Sample input
^^^^^^^^^^^^

A sample is accepted at the edge at which ``smp_valid`` is 1, from edge 0 on.
The contract, the windows and the rate-error rule are in the specification
(*Input contract and rate errors*). In short: at most one sample every other
cycle, and exactly 32 samples of each beam between two cuts of that beam. Cut
C(b, r) is edge 256r + 64b, and the frame of that cut contains the samples of
beam b accepted at earlier edges.

Bin output
^^^^^^^^^^

The active bins of each emitted frame leave in frequency order, bins 32 to 63,
then 0 to 31, at most one per cycle. The bins of one frame are never mixed with
those of another. Frames of a beam leave in the order of their cuts, and a frame
leaves after its own cut and before its beam's next cut, C(b, r + 1), so a beam
delivers one frame every 256 cycles on average. The exact cycle of each bin is
not specified. Nothing leaves for a frame that is not emitted, nor for an
inactive bin.

APB transfers
^^^^^^^^^^^^^

The port is APB3 with wait states. A transfer starts with ``apb_psel`` at 1 and
``apb_penable`` at 0, continues with both at 1, and completes in the cycle in
which ``apb_pready`` is 1. The address, direction and write data must be held
until then. A transfer takes 7 to 11 pclk cycles. A read returns its data
in the completing cycle. ``apb_pslverr`` is 1 in that cycle when the transfer
failed, and a failed write changes nothing:

- the address is not mapped,
- a coefficient or map word is written while its beam's enable bit or running
  bit is 1,
- the core is in reset, or was in reset during the transfer (see
  *Resets* in the specification).

Registers
---------

=============  ====================  ======  ==============================================
Byte address   Name                  Access  Content
=============  ====================  ======  ==============================================
0x0000         CTRL                  RW      bits 3:0 enable of beams 3 to 0, reset 0,
                                             bits 31:4 read 0 and are ignored when
                                             written
0x0004         STATUS                see     bits 3:0 running (RO), bits 7:4 rate_error
                                             (W1C), bits 31:8 read 0
0x0800-0x0BFC  MAP[beam][bin]        RW      word beam x 64 + bin of ``u_map``
0x1000-0x13FC  COEF0[beam][branch]   RW      word beam x 64 + branch of ``u_coef0``
0x1400-0x17FC  COEF1[beam][branch]   RW      word beam x 64 + branch of ``u_coef1``
0x1800-0x1BFC  COEF2[beam][branch]   RW      word beam x 64 + branch of ``u_coef2``
other          none                          PSLVERR, reads 0
=============  ====================  ======  ==============================================

A MAP word holds the active bit (31), the last bit of the carrier (30) and the
phase increment in 2^−16 turns (15:0). Bits 29:16 are ignored when written and
read 0.

A COEFj word holds tap 2j of the branch in bits 11:0 and tap 2j + 1 in bits
23:12, both 12-bit two's complement, for the branch and beam of its address.
Bits 31:24 are ignored when written and read 0. The prototype coefficient h[m]
of a beam is tap m div 64 of branch m mod 64.

STATUS bits 31:8 are free and read 0. The ECO revisions place the saturation
flags in bits 11:8.

Revision note: saturation flags
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From ECO 2 on, STATUS has these bits in place of bits 11:8 reading 0:

=======  ================  ======  ==================================================
Bits     Name              Access  Content
=======  ================  ======  ==================================================
11:8     saturation[3:0]   W1C     beam b's output scaling saturated in an emitted
                                   frame, reset 0
=======  ================  ======  ==================================================

A write of 1 clears a bit and a write of 0 leaves it. An event at the edge that
performs the clear leaves the bit set. Only ``rst_core_n`` clears the bits, and
presetn alone leaves them. In ECO 2 a CTRL read returns 0 in bits 11:8, and
from ECO 3 on it returns the truncation select in bit 8 (see below). A MAP or
COEF read returns the word's own bits there. The rules on when a frame sets its
flag, on disabled beams and on rate errors are in the specification
(*ECO 2: saturation flags*).

Revision note: truncation select
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From ECO 3 on, CTRL has this bit in place of bit 8 reading 0:

========  ======  ======  ==================================================
Bits      Name    Access  Content
========  ======  ======  ==================================================
8         trunc   RW      FFT output scaling, reset 0. At 0 the output is
                          rounded and saturated as in ECO 1. At 1 it is
                          truncated as in the base revision, wraps, and sets
                          no saturation flag.
========  ======  ======  ==================================================

A CTRL read returns the bit in bit 8 and 0 in bits 11:9 and 7:4. Only
``rst_core_n`` clears the bit, and presetn alone leaves it. You change it only
while every beam is disabled and its running bit reads 0. A change at another
time is performed, and the frames in flight may then hold both scalings (see
`Where requests meet`_ and *ECO 3: truncation select* in the specification).

Revision note: firmware and the demodulator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 1 changes the FFT output scaling from truncation to round-half-to-even with
saturation. Truncation biased every bin by −1/2 LSB on I and Q, and the
rounding removes that bias. About half of the FFT outputs move up by one LSB,
and the rotated bins move with them, so the bit-true vectors of the base
revision no longer match, and you regenerate them with the revision's model. Bins that used to wrap now saturate at 32,767 or
−32,768.

ECO 2 makes STATUS bits 11:8 write-1-to-clear. Firmware that clears the
rate-error bits by writing all ones to STATUS now also clears the saturation
flags. Write 1s only to the bits that you mean to clear (0x0F0 for the rate
errors, 0xF00 for the saturation flags), and clear a disabled beam's flag only
after its running bit reads 0.

ECO 3 gives CTRL bit 8 a meaning. Firmware that writes all ones to CTRL, or
sets bit 8 for any other reason, now selects truncation, so write bit 8 as 0
for the rounding of ECO 1. With bit 8 at 1 the bins are bit-true to the base
revision again, and its vectors match.

The SRAM words power up with arbitrary contents, and a core reset does not clear
them. Software loads all coefficient and map words of a beam before it enables
the beam.

Where requests meet
-------------------

============================================  =================================================
Case                                          Outcome
============================================  =================================================
APB read of a coefficient or map word while   Performed. APB uses port 0 of the SRAM and the
the FIR or rotator reads the same SRAM        FIR and rotator use port 1, and two reads of one
                                              word do not interfere.
APB write of a coefficient or map word of a   PSLVERR, and the word is unchanged.
beam whose enable or running bit is 1
APB write of a coefficient word of a beam     Performed. The FIR's read of that word may
that is neither enabled nor running, in the   return undefined data, which only a frame that
cycle in which the FIR reads it               is not live uses.
APB write of CTRL while a cut of a beam       The cut takes the CTRL value from before the
happens                                       write's edge. The write takes effect at the
                                              beam's next cut.
A sample write that meets a FIR read of the   The write is deferred by one cycle. No sample is
same history word                             lost within the input contract.
Two samples at consecutive edges              Outside the contract. The rate-error flag of the
                                              second sample's beam is set, and the beam's
                                              frames are not specified until it is enabled
                                              again. The first sample is stored, also when
                                              its write is deferred, so the frames of its
                                              beam are not changed.
STATUS write of 1 to a rate-error bit in the  The bit stays set, and the new event is not lost.
cycle in which a new rate error is detected   From ECO 2 on the same holds for a saturation
                                              bit and a new saturation.
STATUS write to the running bits              Ignored.
CTRL write that changes bit 8 while a beam    Performed without PSLVERR. Elements loaded into
is enabled or running (ECO 3 on)              the FFT output registers up to the write's edge
                                              keep the old scaling and later ones take the
                                              new one, so a frame in flight may hold both.
An APB transfer in flight when rst_core_n     Completes with PSLVERR, or normally if the core
is asserted                                   had already acknowledged it. It is never
                                              performed after the reset ends.
An APB transfer in flight when presetn is     The transfer is abandoned. Its access is
asserted                                      performed completely or not at all.
An APB access in the first cycle after        Held with PREADY at 0 and then performed
presetn is released                           normally. It completes at the 11th to 13th
                                              pclk edge after presetn rises. The bridge
                                              raises the request at the fifth edge, or the
                                              sixth when the release meets an edge, so that
                                              its core-reset flag has been sampled again,
                                              and the transfer then takes as long as on an
                                              idle bus.
An APB access in the first cycles after       An access whose setup phase is sampled at one
rst_core_n is released                        of the first five pclk edges after rst_core_n
                                              rises can complete with PSLVERR. From the
                                              sixth edge on it is performed.
An SRAM write that overlaps a core reset      Undefined whether it landed. No other word of a
                                              coefficient or map SRAM changes.
A sample offered during a core reset          Not accepted.
============================================  =================================================
