Salp-PFB specification
======================

Salp-PFB is the four-beam polyphase channelizer of the return-link burst
demodulator. It splits the return spectrum of each beam into 64 bins, twice
oversampled, rotates every bin by the frequency offset of its carrier, and hands
the bins of active carriers to the demodulator lanes in carrier order. The same
outline carries the acquisition block's 128-bit soft-decision bus from the west
edge to the east edge through two register stages.

The block is one flat sky130hd level, ``salp_pfb``, clocked by ``clk_core`` at
75 MHz, with a 50 MHz APB3 port on ``pclk`` that loads the filters and the
channel map. It holds nine ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The
ports and registers that you see from outside are specified in
*Salp-PFB interface*. This document gives the function, bit-true, and the
derivation of the sizes, margins and schedules that the implementation rests on.

Terms
-----

========================  =====================================================
Term                      Meaning
========================  =====================================================
edge k                    The k-th rising edge of ``clk_core`` counted from the
                          first edge at which the core logic is out of reset
                          (edge 0). See `Resets`_.
round                     256 consecutive edges. Round r holds edges 256r to
                          256r + 255.
slot b                    Edges 256r + 64b to 256r + 64b + 63 of a round. The
                          FIR computes beam b's frame in slot b.
cut C(b, r)               Edge 256r + 64b, at which frame (b, r) takes its
                          samples and its tags.
frame (b, r)              The 64 branch outputs, and later the 64 bins, of
                          beam b computed from the history at cut C(b, r).
live frame                A frame whose cut found the beam enabled.
emitted frame             A live frame whose history is complete, see
                          `Enable, fill and disable`_. Only emitted frames
                          reach the bin port.
TAPS                      Taps per branch, 5. The prototype filter has
                          L = 64 x TAPS = 320 coefficients.
========================  =====================================================

Function
--------

Signal model
^^^^^^^^^^^^

For one beam, let x[i] be the complex samples written to the beam's history
since it was last enabled, i = 0, 1, 2, ... in order of arrival, and let h[m],
m = 0 to L − 1, be the beam's prototype filter. With exactly 32 samples between
cuts, frame f after enable has its newest sample n = 32f − 1. With time counted
from the enable, bin c of that frame is

.. math::

   X_c[f] = -\sum_{m=0}^{L-1} h[m]\, x[n-m]\,
            e^{-j 2\pi (c + 1/2)(n - m)/64}

so every bin c is centred on (c + 1/2)/64 of the beam's sample rate. Bins 0 to
31 are positive frequencies, and bins 32 to 63 are negative, bin 32 being the
lowest frequency of the beam and bin 31 the highest. The sign in front is a
constant of the chosen time origin.

Writing m = k + 64t (branch k = 0 to 63, tap t = 0 to TAPS − 1) splits the sum into a
polyphase FIR, a half-bin pre-rotation, a forward 64-point DFT and a factor per
frame and bin:

.. math::

   v_k &= \sum_{t=0}^{TAPS-1} (-1)^t\, h[k + 64t]\, x[n - k - 64t] \\
   u_p &= v_{63-p}\, e^{-j 2\pi p / 128}, \qquad p = 0 \ldots 63 \\
   X_c[f] &= e^{-j \pi (c + 1/2) f} \sum_{p=0}^{63} u_p\, e^{-j 2\pi c p / 64}
          = (-1)^{cf} (-j)^f\, \mathrm{DFT}_c(u)

The sign (−1)^t comes from the half-bin term at a shift of 64t samples. The
input to the DFT is in time order, p = 0 being sample n − 63 and p = 63 being
sample n, which is why the FIR reads its branches in descending order, 63 first,
and why no reversal follows the FFT. The factor (−1)^(cf) (−j)^f is the
half-bin modulation seen at a hop of 32 samples. The rotator applies it as a
quarter-turn step of the bin's phase. A tone at the centre of bin c therefore
gives a constant phase in bin c from frame to frame.

The implementation computes these sums in fixed point with the rounding steps
below. The reference model (``model/pfb_model.py``) implements the same steps
and is the source of every expected output in the testbench.

Sample history
^^^^^^^^^^^^^^

A sample is 8-bit two's complement I and Q. Each beam has a ring of exactly
L = 320 samples in the three history SRAMs. Sample index i of a beam, counted
modulo 320, lies in segment q = i div 64 (0 to 4), in SRAM ``u_hist``
(q div 2), half q mod 2 (bits 15:0 for the even segment, bits 31:16 for the odd
one, I in the upper byte of the half), at word beam x 64 + (i mod 64). The upper
half of ``u_hist2`` is not used with five taps. Branch k, tap t of a frame whose
newest sample is n uses sample n − k − 64t, so the five samples of one branch
share one word address in all three SRAMs. The FIR reads one word from each
history SRAM per cycle, which gives the five samples of one branch.

The tap that a segment holds changes from branch to branch. Tap 0 of branch k
lies in segment s0 = ((n − k) mod 320) div 64, and tap t in segment
(s0 − t) mod 5. Because s0 changes wherever n − k crosses a multiple of 64, the
FIR takes it per branch from the upper bits of the same (n − k) mod 320 count
that gives the word address. It rotates the 60 coefficient bits across its five
lanes, which is cheaper than rotating the 80 sample bits. Because five is odd,
the parity of a lane's tap is not the parity of the lane, so the sign (−1)^t is
selected per lane by the same rotation.

The ring has no spare slot. Sample m of the next hop (m = 1 to 32) overwrites
the oldest sample of the current frame, which branch 64 − m reads in slot
cycle m − 1. At one sample per two cycles, sample m cannot be written before
slot cycle 2(m − 1), so only sample 1 can meet its read, and only in slot
cycle 0. A read that meets a write to the same word on the other port of an
OpenRAM macro returns undefined data, so the writer defers a write by one cycle
whenever its word is the one that the FIR reads in that cycle. One cycle is
always enough, because the FIR's word advances by one every cycle. While a
deferred write is held, the writer takes no new sample into its write
registers. Within the contract none arrives then, and a sample one edge later
is dropped, so the held sample is written and only the beam of the dropped
sample, whose rate-error flag is set, loses its frames.

Polyphase FIR
^^^^^^^^^^^^^

Coefficients are 12-bit two's complement. Coefficient SRAM ``u_coef`` j holds
taps 2j (bits 11:0) and 2j + 1 (bits 23:12) at word beam x 64 + branch, so the
FIR reads the five coefficients of branch k of beam b in one cycle. Bits 31:24
are zero, and with five taps bits 23:12 of ``u_coef2`` are stored but not used. With x the samples of the frame (x[n] newest), the branch output is

.. math::

   a_k = \sum_{t=0}^{TAPS-1} (-1)^t\, h[k + 64t]\, x[n - k - 64t]
   \qquad
   v_k = \lfloor a_k / 2^7 \rfloor

for I and for Q separately, with h real. The sum is exact (its magnitude is at most 5 x 128 x 2048 = 1,310,720, 21 bits), and v_k fits
16 bits with a margin of one bit (at most 10,240). The FIR produces v_63 first and v_0 last, one per cycle, and
passes the element index p = 63 − k.

Twiddle tables
^^^^^^^^^^^^^^

Every fixed twiddle is taken from one table of 128 points on the unit circle,
with 2^14 standing for 1:

.. math::

   C[m] = \lfloor 2^{14} \cos(2\pi m/128) + 1/2 \rfloor, \qquad
   S[m] = \lfloor 2^{14} \sin(2\pi m/128) + 1/2 \rfloor, \qquad m = 0 \ldots 127

A product with the twiddle e^(−j2πm/128) of a complex value (a_re, a_im) is

.. math::

   \mathrm{re} = \lfloor (a_{re} C[m] + a_{im} S[m]) / 2^{14} \rfloor, \qquad
   \mathrm{im} = \lfloor (a_{im} C[m] - a_{re} S[m]) / 2^{14} \rfloor

which this document writes twiddle(a, m). The products and sums are exact
before the floor. The RTL tables are generated by ``model/gen_tables.py`` from
the same formula.

Pre-rotation
^^^^^^^^^^^^

The pre-rotation computes u_p = twiddle(v, p) for element p = 0 to 63. Its
output is 16-bit (magnitude at most 14,482).

FFT
^^^

The FFT is a 64-point radix-2 decimation-in-frequency transform with single-path
delay feedback, one element per cycle. Its six stages s = 0 to 5 have delay
lines of 32, 16, 8, 4, 2 and 1 elements, and every stage adds one bit, so stage
s delivers 17 + s bits. In the form that the model uses, with y the 64 inputs
of a frame in time order:

.. code-block:: text

   for s in 0..5:
       half = 32 >> s
       for each block base in 0, 2*half, 4*half, ...:
           for e in 0..half-1:
               a = y[base + e]
               b = y[base + e + half]
               y[base + e]        = a + b
               y[base + e + half] = twiddle(a - b, e << (s + 1))

The twiddle of stages 4 and 5 is 1 or −j, and stages 4 and 5 need no
multiplier. After stage 5, y[j] holds bin c = bitrev6(j), and the FFT delivers
the bins in that order, j = 0 first. The magnitude grows at most twofold a stage,
so the stage-5 values fit the 22 bits of stage 5 (magnitude at most 926,848).

The last butterfly writes the FFT output through one scaling step, kept in its
own module (``pfb_fft_scale``) so that its input and output nets keep their
names. In the base revision it truncates, taking bits 19:4 of the 22-bit value:

.. math::

   X = \lfloor y / 16 \rfloor \bmod 2^{16} \quad \text{as a 16-bit two's complement number}

A part beyond ±2^19 wraps. The testbench's filters keep well below that, but a
full-scale tone through a filter whose DC gain is above about one half reaches
it, which is what the saturation of the first ECO revision is for (see
`Revisions`_).

Rotator
^^^^^^^

Each bin of a live frame carries a map entry, read from ``u_map`` at word
beam x 64 + bin: the active bit (bit 31), the last bit of its carrier (bit 30)
and a 16-bit phase increment (bits 15:0), in units of 2^−16 of a turn. The
rotator keeps a 16-bit phase for each bin in ``u_phase`` (bits 15:0 of the same
word address; the other bits are written as zero).

For an active bin c of live frame f, with stored phase P:

.. math::

   \varphi &= 0 \text{ if } f = 0, \text{ else } P \\
   \theta &= (\varphi - 2^{14} (2c + 1) f) \bmod 2^{16} \\
   P &\leftarrow (\varphi + \mathrm{inc}) \bmod 2^{16}

The rotation uses the top ten bits of θ, a = θ div 64, as quadrant
qd = a div 256 and offset k = a mod 256, with the quarter-wave table
Q[i] = ⌊2^14 sin(2π i/1024) + 1/2⌋, i = 0 to 256:

======  =============  =============
qd      cos            sin
======  =============  =============
0       Q[256 − k]     Q[k]
1       −Q[k]          Q[256 − k]
2       −Q[256 − k]    −Q[k]
3       Q[k]           −Q[256 − k]
======  =============  =============

.. math::

   Y_{re} = \mathrm{sat}_{16}\lfloor (X_{re} \cos - X_{im} \sin)/2^{14} \rfloor,
   \qquad
   Y_{im} = \mathrm{sat}_{16}\lfloor (X_{re} \sin + X_{im} \cos)/2^{14} \rfloor

where sat16 limits to −32,768 and 32,767. This multiplies the bin by
e^(+j2πθ/2^16) to the table's resolution of 1/1024 turn. Frames are numbered
from the enable, so f = 0 is the first live frame after a non-live one and only
f mod 4 matters. The phase of an inactive bin is neither read nor written, and
its registers in the rotator are not clocked. Fill frames advance the phase like
emitted ones, so the first emitted frame (f = 10) uses 10 x inc.

Reorder and bin order
^^^^^^^^^^^^^^^^^^^^^

The reorder buffer writes the active bins of each emitted frame into
``u_reorder`` at word beam x 64 + bin (I in bits 31:16, Q in bits 15:0), and
during the following slot reads them back in frequency order: bins 32 to 63,
then 0 to 31. A carrier may therefore continue from bin 63 to bin 0. Each active
bin leaves the block with its beam, its bin index, its last bit, and its carrier
tag. The carrier tag is the ordinal of the carrier within the beam, counted in
the same frequency order from 0: it starts at 0 for each frame and increases by
one after every active bin whose last bit is set. Inactive bins are skipped and
leave nothing. The map is expected to make each carrier a run of contiguous
active bins ending in one last bit; the hardware applies the rule above to any
map.

The rotator passes the active and last bits of each bin into a tag store in the
reorder buffer: two bits for each of 64 bins, for each of the two frames in
flight (256 flip-flops). The read side takes its tags from there, because with
every bin active ``u_map`` port 1 is busy in every cycle.

Enable, fill and disable
^^^^^^^^^^^^^^^^^^^^^^^^

The CTRL register holds one enable bit per beam. At each cut C(b, r) the beam
takes the value of its enable bit as it stood before that edge:

- Frame (b, r) is live if the bit was 1.
- A sample of beam b accepted at edge k is written to the history only if the
  last cut of beam b at or before edge k was live. Samples of a beam that is not
  in effect enabled are dropped and not counted.
- The first live frame after a non-live one is frame 0 of the enable. Frame
  (b, r) is then frame f = r − r_en, and its phase is zero (f = 0) as set out
  under `Rotator`_.
- A live frame is emitted only if at least L = 320 samples of the beam were
  written at edges from C(b, r_en) up to its own cut (the cut edge excluded).
  With exactly 32 samples a hop this makes frames 0 to 9 fill frames and frame
  10 the first emitted one.

Every unit carries the frame's tags (live, emitted, f mod 4) with the data, so a
change of the enable never tears a frame in flight.

STATUS.running[b] is 1 while the last cut of beam b was live, and while any
live frame of beam b, fill frames included, has not yet left the reorder
buffer. It falls within three rounds of the cut that takes a disable. Software
writes a beam's coefficients and map entries only while both its enable bit and
its running bit are 0. A write to such a word at any other time completes with
PSLVERR and changes nothing. This also covers a beam that is disabled and
enabled again before any cut has taken the disable: running stays 1 throughout,
so its map cannot be changed under a live phase state.

Input contract and rate errors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The input accepts at most one sample every other cycle, and exactly 32 samples
of beam b between two successive cuts of beam b. This is met by any input
pattern that repeats every 256 cycles with 32 samples of each beam, such as four
synchronous front ends multiplexed in a fixed order, or a burst of each beam in
turn. A count per round is not enough: a source that keeps 32 samples of each
beam per round but changes its beam order gives hops of 0 to 64 samples.

Each beam checks its own window. At a cut C(b, r) that follows a live cut
C(b, r − 1), the beam finds a count error if the number of samples of beam b
accepted at edges from C(b, r − 1) up to C(b, r), the latter excluded, differs
from 32. Its rate-error flag (STATUS.rate_error[b]) is then 1 from edge
C(b, r) + 1 on. The flag of beam b is also set when a sample of beam b is
accepted at the edge right after another sample, of any beam. If that sample
is accepted at edge k, the flag is 1 from edge k + 2 on. After a rate error
the frames of that beam are not specified from the beam's last cut at or
before the error until it is disabled and enabled again. For a count error
that is the cut that finds it, and for two samples at consecutive edges it is
the last cut at or before the edge of the first sample. The flag is sticky and
is cleared by writing 1.

Soft-decision bus
^^^^^^^^^^^^^^^^^

``sdi_valid`` and ``sdi_data`` pass through two register stages to ``sdo_valid``
and ``sdo_data``, with a latency of exactly two cycles: a word that the block
samples from the sdi ports at edge k is on the sdo ports from edge k + 1 on, so
that the neighbour samples it at edge k + 2. The data stages load only
when the valid bit of their stage is 1, so ``sdo_data`` holds the last valid
word while ``sdo_valid`` is 0. While the core is in reset ``sdo_valid`` is 0 and
``sdi_valid`` is ignored. A core reset leaves ``sdo_data`` as it was. The first
stage is placed within 150 um of the west edge and the second within 150 um of
the east edge.

Revisions
---------

The base revision ships without the three changes below. Each is applied as an
ECO on the routed database of the revision before it, and ECO 3 changes metal
only. The base RTL stays as it is, so that make rebuilds the base database. Each
revision's changes to the RTL, testbench, model and case files are a patch in
``eco/``, which make applies to a copy of the sources (see `ECO sources`_).

ECO 1: rounding and saturation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``pfb_fft_scale`` rounds the 22-bit stage-5 value y to the nearest multiple of
16, a value exactly halfway going to the even quotient, and saturates the
quotient to 16 bits, on I and Q separately:

.. math::

   q = \lfloor y / 16 \rfloor, \qquad r = y - 16 q, \qquad
   q' = \begin{cases} q + 1 & r > 8 \text{ or } (r = 8 \text{ and } q \text{ odd}) \\
                      q & \text{otherwise} \end{cases} \qquad
   X = \min(\max(q', -32768), 32767)

The part saturates when q' lies outside −32,768 to 32,767. The rule is not
symmetric about zero, because the ties round to even: y = 524,280 saturates to
32,767, while y = −524,296 rounds to −32,768 without saturating. These values
at the edges of the range show the rule:

===========  ===========  ========  =========
y            y / 16       X         Saturates
===========  ===========  ========  =========
524,264      32,766.5     32,766    no
524,279      32,767.44    32,767    no
524,280      32,767.5     32,767    yes
−524,280     −32,767.5    −32,768   no
−524,288     −32,768      −32,768   no
−524,296     −32,768.5    −32,768   no
−524,297     −32,768.56   −32,768   yes
===========  ===========  ========  =========

In both instances (``u_fft/u_scale_i`` and ``u_fft/u_scale_q``) only the logic
between the input net ``in_value`` and the output net ``out_value`` changes.
Bits 21, 20 and 3 to 0 of ``in_value``, which the truncation left unused, come
into use. The rounding increment is ``in_value[3]`` AND (``in_value[4]`` OR any
of ``in_value[2:0]``). It is added to ``{in_value[21], in_value[21:4]}`` in 19
bits, the part saturates when bits 18 to 15 of the sum differ, and
``out_value`` is then 0x7FFF or 0x8000 by bit 18. The step stays combinational
between the last butterfly's select and the FFT output registers ``out_i`` and
``out_q``, so the latency and the throughput do not change and no flip-flop is
added. A trial synthesis of the module alone (Yosys with ABC, sky130hd) maps
each instance to 53 cells.

The datapath cannot reach every input of the step (bit 21 differing from bit 20,
for example), so the step is checked on its own against the model for all 2^22
values of ``in_value``, the ties −8, −24, 8 and 24 (to 0, −2, 0 and 2) and the
rows of the table above included.

ECO 2: saturation flags
^^^^^^^^^^^^^^^^^^^^^^^

STATUS bit 8 + b (``saturation[b]``) is set when the ECO 1 scaling saturates I
or Q of any element of an emitted frame of beam b. Every element counts, the
bins that the map marks inactive included, although those never leave the
block. The rotator's own saturation of a bin to 16 bits does not set the flag,
and no port marks a saturated bin. Fill frames and frames cut while the beam is
not live pass the FFT like any other but never set a flag.

An element that saturates is loaded into the FFT output registers at edge E,
and the flag is 1 from edge E + 1 on. The reorder buffer reads a frame only
after the frame's last element has been written, so the flag of a frame is set
before the first bin of that frame leaves the block, and no later than three
rounds after its cut.

A write of 1 to the bit clears it, and a write of 0 leaves it. A STATUS access
acts at the clk_core edge at which the register file performs it, the edge that
also writes CTRL or clears a rate-error bit. The edge of an event is the edge
from which its flag is 1: E + 1 for a saturating element loaded at edge E,
C(b, r) + 1 for a count error found at cut C(b, r), and k + 2 for two samples
at consecutive edges, the second accepted at edge k. These rules hold at the
edge of the access, for the rate-error bits as for the saturation bits:

- A clear and a new event of the same beam at the same edge leave the bit set,
  so no event is lost.
- A clear of one beam's bit leaves the bits of the other beams, and an event
  at the same edge sets its own beam's bit.
- A read performed at the edge of a new event returns the value before the
  event. The next read returns 1.

Frames of a beam that are live when a cut takes its disable can still set its
flag until ``running[b]`` is 0, so you clear the flag of a disabled beam only
after its running bit reads 0. After a rate error of beam b the frames of the
beam are not specified, and neither is ``saturation[b]``, until the beam has
been disabled and enabled again and the flag has been cleared after that.

``rst_core_n`` clears the flags with the rest of STATUS, so a STATUS read in the
first access after the reset returns 0 in bits 11:8. presetn alone leaves them,
and a clear whose request had reached the core is performed completely or not
at all, like any other access.

The change reuses the scaling step's saturation condition and the frame tags
that already sit on the FFT output registers:

- ``pfb_fft_scale`` puts its saturation condition, the select of the ECO 1
  output, on a new output ``saturated``.
- ``pfb_fft`` registers ``saturated_re`` OR ``saturated_im`` in a new flip-flop
  ``out_saturated``, at the same edge as ``out_i`` and ``out_q``. Like
  ``out_i`` it has no reset. The core reset clears ``out_valid`` and
  ``out_tag``, so the set term is 0 until an element of an emitted frame has
  been loaded, whatever ``out_saturated`` holds. The event of
  an element then sits beside its data on the output registers, where
  ``out_valid``, ``out_beam`` and ``out_tag`` already describe that element.
  The event is registered, not matched with the tags in the cycle before,
  because the tag registers load at the edge that takes element 0 of a frame
  and hold the previous frame's tags until then.
- ``pfb_regfile`` takes ``fft_valid``, ``fft_beam``, ``fft_tag.emit`` and
  ``fft_saturated`` as the inputs ``scale_valid``, ``scale_beam``,
  ``scale_emit`` and ``saturated``. Beam b's set term is their AND with a match
  of ``scale_beam`` to b, and each flag loads
  ``(saturation_flags AND NOT clear) OR set``, with an asynchronous clear by the
  core reset.
- The clear is ``req_wdata[11:8]`` qualified by the existing decode of a STATUS
  write (``start``, ``req_write`` and ``status_hit``), the same term that clears
  the rate-error bits from ``req_wdata[7:4]``.
- The held read data ``reg_rdata`` grows from 8 to 12 bits, and a STATUS read
  loads the flags into bits 11:8. A CTRL read loads 0 into bits 11:8, and so
  does every other access, so on a window read bits 11:8 of the word come from
  the SRAM alone. The register file hands read data to pclk only from
  registers held through the handshake, so the flags are not read directly.
  These four flip-flops load on the clock of ``u_access_gate``, the gated
  clock that already serves ``reg_rdata``.
- ``pfb_apb_bridge`` does not change. Its ``apb_prdata`` register already
  takes all 32 bits of ``ack_rdata`` under the data mask, bits 11:8 included,
  because the window words use them, so no pclk flip-flop is added.
- Bits 11:8 widen an existing crossing and need no new constraint. The
  max-delay of one clk_core period between the two clocks in
  ``constraints/crossings.sdc``, with clock latency ignored and no hold check,
  applies to every path from ``reg_rdata`` to ``apb_prdata``, and the crossing
  check takes ``u_regfile.reg_rdata`` as a held, qualified bus.
- ``salp_pfb`` only connects the new pins. No port changes.

ECO 2 adds nine flip-flops: ``u_fft/out_saturated`` and
``u_regfile/saturation_flags[3:0]`` on ungated clk_core, and
``u_regfile/reg_rdata[11:8]`` on the gated access clock.

ECO 3: truncation select
^^^^^^^^^^^^^^^^^^^^^^^^

CTRL bit 8 (``trunc``) selects how the FFT output is scaled. While it is 0,
``pfb_fft_scale`` rounds and saturates as ECO 1 defines, and the saturation
flags of ECO 2 are set as described above. While it is 1, the step truncates
as in the base revision, taking bits 19:4 of the stage-5 value, so a part
beyond ±2^19 wraps, and no element sets a saturation flag. You read and write
the bit through APB like the enable bits. ``rst_core_n`` clears it, and
presetn alone leaves it. No port, pin, clock, latency or throughput changes.

The select acts on each element at the edge at which that element is loaded
into the FFT output registers ``out_i`` and ``out_q``. Element j of frame
(b, r), which holds bin bitrev6(j), is loaded at edge C(b, r) + 86 + j. An
element loaded at the edge that performs a CTRL write takes the value of the
select from before the write, and elements loaded at later edges take the new
value.

Firmware changes the select only while every beam is disabled and its running
bit reads 0, as it does for the maps and the filters, so that every frame has
one scaling. A write that changes the bit at another time is performed like
any other CTRL write and completes without PSLVERR. The rule above then
applies to the frames in flight: their elements loaded up to the write's edge
keep the old scaling and later ones take the new one, so one frame may hold
both. Such a frame sets its beam's saturation flag only if one of its rounded
elements saturates. Enable bits written in the same access take effect at the
next cut of their beam, as always.

The change forces the rounding increment and the saturation select of ECO 1
to 0, which leaves ``in_value[19:4]`` on ``out_value``:

- ``pfb_fft_scale`` takes a new input ``trunc``. The rounding increment
  becomes ``round_up = !trunc && in_value[3] && (in_value[4] ||
  |in_value[2:0])`` and the saturation condition becomes
  ``saturated = !trunc && (rounded[18:15] != {4{rounded[18]}})``.
  ``out_value`` keeps its expression. The nets ``round_up``, ``rounded``
  and ``saturated`` keep their names, because the layout finds them by name.
- ``pfb_fft`` takes a new input ``scale_trunc`` and passes it to both
  ``u_scale_i`` and ``u_scale_q``. It adds no flip-flop. The step stays
  combinational between the last butterfly and the output registers, so the
  select acts at their load edge.
- ``pfb_regfile`` holds the select in a new flip-flop ``trunc`` beside
  ``enable``, in the same process: clocked by ungated clk_core, cleared
  asynchronously by the core reset, and loaded with ``req_wdata[8]`` by the
  CTRL write decode (``start``, ``req_write`` and ``ctrl_hit``). A CTRL read
  loads ``{3'b000, trunc, 4'b0000, enable}`` into ``reg_rdata``, so bits 7:4
  and 11:9 still read 0. A new output ``trunc`` carries the select.
- ``salp_pfb`` connects that output to ``scale_trunc`` of ``u_fft``.
- The register lives in clk_core and reaches pclk only as ``reg_rdata[8]``,
  which ECO 2 already hands over as held read data, so no crossing and no
  constraint is added.

ECO 3 adds one flip-flop, ``u_regfile/trunc``.

The testbench holds the revision to this section with its own case. It
compares every bin with the model while the select is 1 from the first
enable, after a change made with every beam idle, and across changes made
while every beam runs. There a bin loaded while the write may still be in
flight may take either scaling, but the elements that kept the old one must
all have been loaded before those that took the new one. The model's
truncated bins equal the base revision's for the same stimulus, and with the
select at 0 the model writes every case file of ECO 2 unchanged. The register
runs check bit 8 and bits 11:9 of CTRL and the select through both resets.
Because the ports do not show the edge that performs a write, unit benches
check the edge rule exactly: the register changes at the performing edge, and
the FFT output registers that load at that edge keep the old scaling. The case
and the figures are in *Salp-PFB verification*.

Physical plan
^^^^^^^^^^^^^

The physical plan follows the runs of the ECO scripts. Each ECO adds or moves
at most 250 cells, counting logic, repeaters, clock and hold buffers.

Each revision signs off with its own configuration and these checks:

- before the ECO, that every bit of ``in_value`` (22) and ``out_value`` (16) of
  ``u_fft/u_scale_i`` and ``u_fft/u_scale_q`` is a driven net of the routed
  database of the revision below
- setup and hold at the slow and fast corners in every mode, with the
  revision's sign-off configuration
- ``make check-sram-clock`` on the revision's routed database
- the corridor's track check on the revision's routed database
- for ECO 2, a scan shift simulation through every chain, with the chain
  lengths of chains 0 to 6 within 5% of each other
- DRC and LVS
- equivalence of the routed netlist with the patched RTL of the revision
- the crossing check, for ECO 2

The ECO scripts (``flow/eco1.tcl`` and ``flow/eco2.tcl``, run by ``make eco1``
and ``make eco2``) start from the routed database of the revision below,
remove the filler, splice in the new cells, place them in the nearest ECO
whitespace box, legalize only the new cells with every other cell locked,
route the changed nets again, repair their antennas, fill the rows and check
that each changed net connects every pin. The antenna rounds take the changed
nets and every net that the route leaves over the rule, at 85% of the rule as
the base's antenna stage does, and the layout fails when any net is still
over the rule after them (``flow/eco_antenna.tcl``). The incremental route also
moves wires of nets that the change leaves alone: in release run r9 it took a
clock-gate feed net onto a met3 run at ``u_rotator/u_gate2/u_cell`` CLK (ratio
1,937 against 400), which the earlier repair of the changed nets alone left
for sign-off to fail. Each script then hands its routed database to a
session of its own (``flow/eco_finish.tcl``), which routes again on met1 to
met3 every net that gained wire on met4 or a via above met3 since the start
database (a net with a pin there or a clock net aside), fills the rows and
writes the final views; the reason is under *ECO 3 layout*. On run f1's base
they gave:

===========================================  ==============  ==============
Figure                                       ECO 1           ECO 2
===========================================  ==============  ==============
cells added, as the script counts them       103             75
cells counted by sign-off (``eco_cells``)    103             67
cells moved or removed                       0               0
logic cells, flip-flops included             102             41
repeaters and repair buffers                 1               26
antenna diodes                               0               8
new flip-flops                               0               9
nets routed again                            147             107
===========================================  ==============  ==============

ECO 1 replaces the body of each scaling step (51 cells each) and keeps the 16
output buffers next to the output registers, so the registers' D nets stay.
All 22 ``in_value`` bits of both instances are driven nets of the base (from
``u_fft/last_re`` and ``u_fft/last_im``), so no bit had to be restored. Its
cells sit in the FFT-output box. The 76 existing cells that they connect to
lie at most 17.8 um and on average 0.5 um outside the box, and each new cell is
on average 30 um and at most 101 um from the farthest of them.

ECO 2 copies the cones of the new flip-flops from the revision's synthesized
netlist. Each ``hs_rdata`` bit 8 to 11 is rectified by one OR with the new
read-data bit. ``u_fft/out_saturated`` joins the leaf of
``u_fft/out_index[5]`` (25 um away) and scan chain 2; the four
``saturation_flags`` join the leaf and reset net of ``u_regfile/live_frames``
(98 um) and chain 1; ``reg_rdata[11:8]`` join the gated access clock's leaf of
``reg_rdata[0]`` (105 um) and chain 1 (these leaves are release 1.0's: see
below for release 1.1's rule). No clock buffer is added. The FFT's
element flag and its tags reach the register file over 1.0 to 1.5 mm, so
those nets get two or three repeaters each (22 in all). 27 of the 67 placed
cells sit outside the boxes. The 70 existing cells that the status box's cells
connect to lie at most 352 um and on average 131 um outside it. The 27 that the
FFT-output box's cells connect to lie inside it.

In release 1.1 a new flop's clock pin no longer takes the nearest start
flop's leaf. It weighs the leaves of the start flops on its signal within
100 um (the nearest one's distance when none is that close), tries itself on
each, and stays on the one whose worst input pin slew at the slow corner on
placement parasitics is the lowest; the flops join one after another. Its
reset pin takes the nearest start flop's reset net as before. On run r6's
base the element flag took ``clknet_leaf_94`` (36 um; the nearest flop's
leaf 95 already drove 30 registers), the status flags went two and two to
leaves 36 and 37, and ``reg_rdata[11:8]`` stayed on the access clock's leaf
of ``reg_rdata[7]``. The nearest-flop rule had put the element flag on leaf 95
and all four status flags on leaf 37, and sign-off then failed 31 clock pins
at up to 155.3 ps against 150 (run r5c, *Clock tree*).

The clk_core chains are 776 cells each on the base and after ECO 1, and 776,
784, 777, 776, 776, 776 and 776 after ECO 2 (1.0% apart); chain 7 keeps its 75
pclk cells. The scan shift simulation of the ECO 2 netlist passes on every
chain.

The worst slack through ``u_fft/u_scale_i`` and ``u_fft/u_scale_q`` in the
functional mode, on sign-off's extracted parasitics (ns, I and then Q):

===================  ==================  ================  ================
Corner and check     base (run f1)       after ECO 1       after ECO 2
===================  ==================  ================  ================
slow, setup          +3.988, +4.058      +0.673, +0.891    +0.539, +0.865
slow, hold           +1.252, +0.931      +1.973, +1.925    +1.973, +1.925
fast, setup          +10.443, +10.268    +9.420, +9.275    +9.377, +9.265
fast, hold           +0.347, +0.221      +0.582, +0.563    +0.582, +0.563
===================  ==================  ================  ================

The rounding increment and the saturation select take about 3.3 ns of the
slow corner's setup slack through the step, and the design's worst setup
(+0.069 ns) and hold (+0.099 ns) stay those of the base. Both revisions give
SIGNOFF PASS with their own configurations. The corridor's track check
(``make eco1-check-corridor``, ``make eco2-check-corridor``) leaves at least
263 met3 tracks free for the bus at every cut line after ECO 1 and 260 after
ECO 2, against 129 needed.

Spare cells
^^^^^^^^^^^

From release 1.2 the base carries a fabric of spare cells, so that a change
of function after its base layers are fixed can be made in metal and via
layers alone. ECO 1 and ECO 2 still add cells, as before the base layers are
fixed, and take no spare. ECO 3 is made from spares only.

The mix follows what the block has needed. ECO 1 used 102 logic cells,
mostly two- and three-input AND-OR and NAND-NOR gates, XOR and XNOR gates and
one mux2i. ECO 2 used 41 logic cells, nine resettable flip-flops and 26
repeaters on nets of 1.0 to 1.5 mm. ECO 3 was estimated at a flip-flop, a
mux2, a nor2, two inverters, two and2, two or three a21o, two o21ai and two
or three buf_8. Its layout as built (run r14) takes a flip-flop, two
inverters, three mux2, three nor2, three a21o, two o21ai, two and2, two
a21oi and three buf_8, with diodes as its route needs: gating the scaling
steps where ECO 1's mapping reads their top bits took three gates more per
step than the estimate. Each spare came from the rich cluster beside the FFT
output where that was nearest, and from the next clusters to the south-west
otherwise (both bit-3 mux2 cells, whose nets start there, and one a21o).
Each cluster holds one tie cell, whose high and low outputs tie every input
of the cluster, and one of three sets:

==============  ============================================================  =====
Set             Cells                                                         Count
==============  ============================================================  =====
regular         2 inv_2, 2 nand2_2, 2 nor2_2, and2_2, a21o_2, a21oi_2,         19
                o21ai_2, xor2_2, mux2_2, buf_4, buf_8, 2 diode_2, tie and
                at least 2 sdfrbp_1
rich            the regular set with every logic gate twice                   31
small           2 inv_2, nand2_2, nor2_2, a21o_2, mux2_2, buf_4, 2 diode_2,    12
                tie and 2 sdfrbp_1
==============  ============================================================  =====

The buf_8 drives about a millimetre of met3 within the antenna rule (see
`Soft-decision corridor`_), and the buf_4 a few hundred micrometres. A diode
added later would change the base layers, so the diodes stand in the
clusters, tied low, and a metal change connects one to a net that breaks the
antenna rule. The flip-flop is the resettable scan flop that the design uses
for its control registers (sdfrbp), whose Q_N output leaves Q on its scan
chain.

The clusters are placed by query after global placement (``flow/spares.tcl``):

- Every register must lie within 250 um, Manhattan distance between cell
  centres, of a spare flip-flop on its own clock. Sites on a 10 um grid that
  keep a 40 by 16.3 um cluster and 10 um of margin clear of the macros, the
  corridor's regions and leg, the channels between the SRAMs and the ECO boxes
  are candidates, and a greedy cover takes the site that reaches the most
  registers not yet reached within 200 um, first for clk_core and then for
  pclk, preferring sites already taken. The 50 um between the two figures is
  left for legalization. A site within 100 um of a chosen one is taken only
  when nothing else reaches a register, and a site that no register needs is
  dropped again.
- A cluster that is the nearest of more than 250 clk_core registers is split
  by a site at least 60 um from every other, so that the fabric is densest
  where the registers are (FFT, rotator, polyphase FIR).
- One rich cluster stands at the nearest clear site to each ECO box, beside
  the FFT output registers and the register file. A change there rewires the
  earlier ECOs' cells on paths with little slack (see `ECO 3 layout`_).
- A cluster that is the nearest of fewer than 40 registers holds the small
  set. Each cluster gets one flip-flop for every 150 registers that it is the
  nearest of, and two at least, on the clock of those registers (clk_core, or
  pclk beside the APB bridge).

Every gate input and each flop's D sit on the cluster's low tie output, and
each flop's RESET_B on its high output, so that a spare flop never resets.
Their SCD, SCE and CLK pins are left to stitching and the clock tree. The
gates, the ties and the tie nets are do-not-touch, so that repair never
sizes or removes them. The flip-flops are left free, with their clock pins on
their clock's root net, so that the tree builder hangs each on a leaf (a
do-not-touch flop stops it), and stitching puts them on the scan chains, so
that a flop that an ECO takes keeps its leaf and its chain place. Repair may
size a spare flop up for a long scan wire, so any drive of sdfrbp counts as
the spare. Detailed placement removes the buffers that synthesis left on
constants, by a named list that remove_buffers would take regardless of
do-not-touch, so do-not-touch buffers are left out of that list. The tie
fan-out repair, which gives every other tied input a tie cell of its own,
skips do-not-touch ties and nets, so every cluster keeps one tie.

On the placed database of run r13 the fabric holds 59 clusters (2 rich, 14
small) and 1,047 cells, 2.1% of the 50,900 placed cells, with 116 flops on
clk_core and 2 on pclk. The worst register lies 200.2 um from a clk_core
spare flop and 194.6 um from a pclk one. The clk_core scan chains hold 792
to 793 flops, chain 7 holds 77. The closure's stage check kept its margins
(slow setup +0.251 ns, fast hold +0.100 ns, clock slew 0.130 ns), and the
base, ECO 1 and ECO 2 signed off on that build (record of run r13).

``make check-spares`` holds a database to the cluster list that the spare
stage writes (``3_spare_cells.txt`` among the flow's reports). It fails when a
cluster or a spare is missing or of another master, when a tie or an unused
gate is no longer do-not-touch, when a register lies more than 250 um from
every unused spare flop of its clock, or when an ECO box has no rich cluster
within 100 um, centre to centre (judged where the database holds the boxes:
the placed base; the final databases hold none, and the check says so), and
it writes the spare report: count by type and by cluster, and the spares
that the revision uses. It runs on the placed database in CI and on each
revision's final database in ``make signoff``. Its self-test deletes a
cluster, deletes a spare gate, moves a register 1,000 um, clears dont_touch
on a tie, takes every unused spare flop of the clock with the fewest (pclk)
into use and, on the placed base, moves an ECO box 1,000 um, in memory, and
each case must fail.

ECO 3 layout
^^^^^^^^^^^^

``flow/eco3.tcl`` (``make eco3``) makes ECO 3 on ECO 2's routed database with
spares only. It adds, removes and moves no cell, filler included, and it
keeps met4, met5, via3 and via4 as ECO 2 left them, so that the change costs
the masks of met1 to met3 and the vias below met3 only.

The script takes each spare nearest to the cells that it joins:

- In the register file, a spare flop holds ``trunc``. Its reset pin takes the
  core reset net of ``enable[0]``, its D a spare mux2 that holds the bit or
  loads ``req_wdata[8]`` under the CTRL write decode (the select of
  ``enable[0]``'s load mux), and its Q_N an inverter, whose output is
  ``trunc``. A spare nor2 of the decode's address inputs gives the CTRL hit of
  a read, and a spare a21o puts ``trunc`` into bit 8 of ``reg_rdata`` beside
  ECO 2's term.
- ``trunc`` runs to the FFT output through spare buf_8 repeaters: the first
  beside the inverter, so that the inverter drives only the hold mux, the
  read gate and one buf_8 input, and the last nearest the FFT output, with the
  shortest chain of free buf_8 spares between them whose hops are at most
  800 um, centre to centre, so that each met1 to met3 run stays within the
  antenna rule into a buf_8 input. The last repeater and an inverter give
  ``trunc`` and its complement beside the scaling steps.
- Each scaling step must give bits 19:4 of its input, and no saturation,
  while ``trunc`` is 1. ECO 1's mapping of the step reads the top bits of its
  input in three places, and each is gated where it is read:

  - The saturation select is a mux2i of (bit 20 AND bit 21) and NOR of the
    two bits, on ECO 2's worst path (``u_fft/u_butterfly5`` to
    ``u_fft/out_q``), where a gate in series costs about 0.2 to 0.3 ns at
    the slow corner. Its two data inputs are rebuilt in one stage each by a
    spare a21o (AND OR ``trunc``) and a spare o21ai (NOR OR ``trunc``), which
    replace ECO 1's and2 and nor2, so that the select is 0 under ``trunc``.
  - An inverter of bit 21 feeds the B1 input of the o31ai that gives every
    output bit its saturated value. A spare nor2 (NOT bit 21 AND NOT
    ``trunc``) takes its place there, which holds that value off.
  - The same inverter feeds the a31oi that gives output bit 15. That input
    gets NOT bit 19 under ``trunc`` and NOT bit 21 otherwise, from a spare
    a21oi of bit 19 and ``trunc`` with a spare and2 of bit 21 and the
    complement: two stages, on a path with about 1 ns of slack.
  - Bit 3 reaches every cell of the step through a spare mux2 that gives 0
    under ``trunc``, which takes the rounding increment to 0 however the
    mapping spreads it (ECO 1's mapping uses bit 3 in four cells).

  The replaced and2, nor2 and inverter stay, with their inputs tied low by a
  cluster's tie and their outputs open. The script checks each cell that it
  rewires by master and connection and stops on any other mapping. A script
  that evaluates the mapped step on all 2^22 inputs with the select at 0 and
  at 1 found this edit equal to the RTL on run r13's ECO 2 netlist; forcing
  the select alone, as run r13 did, left the saturated value on every output
  bit (``equiv``: all 32 output registers differ). Each spare is the free
  one of its function with the least sum of distances to the cells that
  drive and load its data nets, the load counted twice.

The changed nets are then routed incrementally on the whole database. Their
global route gives met4 no capacity, and the detailed route takes met1 to
met3 and the guides of the changed nets alone, so that it routes those nets
and leaves every other wire where it is. The nets on the scaling steps'
critical paths (bits 19 to 21, the rebuilt select inputs and the nor2's
output) get one guide box each instead of the global route's, the box of
their cells widened by one global-route cell (6.9 um) on each side, on li1
to met3: the global route had taken a rebuilt select input 245 um round the
dense FFT area between cells 56 um apart (trial t14a, as in run r13), and
the steps missed setup by 0.13 and 0.19 ns; with the boxes they held +0.725
and +0.224 ns (trial t14b, on run r13's ECO 2 database). Any other changed
net that the global route still takes above met3 gets the same box guide,
since the detailed route stops on a guide above its top layer (DRT-0155:
``hs_wdata[8]`` on run r18d's ECO 2 database). The script records every net's wire
on met4, met5, via3 and via4 before the change and compares it after each
route. Where a net breaks the antenna rule, the nearest free spare diode to
its farthest load joins it, and where a new flop input has less than 0.05 ns
of hold at either corner on the route's own extraction, a spare buf_4 is put
in front of it. The nets are then routed again. The layout fails when a
changed net had wire on a held layer, when the route leaves a violation or
changes a held layer, when an antenna breach or a hold miss remains after
four rounds, or when a changed net does not reach every pin.

Other routes were tried on run r13's ECO 2 database and dropped (record of
run r13). With every other wire held as special wiring in a session read
from DEF, as the tool's notes describe, the route left violations among the
nets that it had to take up in the dense FFT area, more in each round. With
the other nets' guides kept, a top layer of met3 stops the router on them
(DRT-0155), and the retry that first takes off nets with a pin on a tile
border moved one such net's met4 wire.

Incremental routing on the whole database moves wires of nets that a change
does not touch (release run r9 took a clock-gate feed net onto met3), and ECO
1 and ECO 2 used met4 for short nets of the scaling step (run r12:
``u_fft/u_scale_i/eco1_net_54``, 21 um). Taking met4's capacity out of their
changed nets' guides (release 1.2) still left 21 of ECO 1's 148 changed nets
with met4 wire in run r13, and in run r17 26 changed nets and one neighbour,
among them ``u_fft/last_re[19]`` and ``[21]``, which ECO 3 rewires, so ECO 3
stopped. From release 1.3 the last session of ECO 1 and of ECO 2
(``flow/eco_finish.tcl`` with ``flow/eco_low_route.tcl``) takes every net
that gained wire on met4 or a via above met3 since the revision's start
database, a net with a pin on those layers or a clock net aside, guides it
in one box on li1 to met3 (its cells' box widened by one global-route cell),
sets the other nets' guides aside, routes it with met3 as the top layer and
puts the other guides back. It must be the first detailed route of its
session, since the router keeps the top layer of a session's first route: in
ECO 1's own session the same route left 4 of 28 nets on met4 after three
rounds. The revision fails when such a net remains after two rounds, when a
round leaves a violation or when a net is over the antenna rule after it.

In run r13 an earlier edit of the steps, which forced only the saturation
select, kept every held layer and cell and met setup, but sign-off's
``equiv`` and ``gatesim`` found the outputs wrong under the select (record
of run r13). The figures of the present edit are in the record of run r14.

``signoff/salp_pfb_eco3.toml`` keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and ``base_layers`` against ECO 2's final
database and holds met4, met5, via3 and via4 under ``layers``.
``make eco3-paths`` reports the slack through the scaling steps into the FFT
output registers and through every new net at both corners, and
``make eco3-layers`` compares the GDS with ECO 2's layer by layer and fails
when met4, met5, via3, via4 or any placed cell differs. Its self-test compares
ECO 2 with ECO 1, which adds cells, and must fail.

ECO sources
^^^^^^^^^^^

``eco/eco1.patch`` holds ECO 1 against the base sources, ``eco/eco2.patch``
holds ECO 2 against the result, and ``eco/eco3.patch`` holds ECO 3 against
ECO 2's sources. ``eco/eco.mk`` copies ``rtl``, ``tb``, ``model``, ``tests``
and ``design.json`` to ``build/eco1/src``, ``build/eco2/src`` and
``build/eco3/src``, applies each revision's patches in that order without
fuzz, and points the copy's ``design.json`` at the copy's files and case
folder. A copy is made again only when the hash of its inputs changes. Each
patch also carries the revision's model and the case files that its generator
writes, and ``make eco-model-test`` checks them against the generator in each
copy.
The sign-off configurations are ``signoff/salp_pfb_eco1.toml``,
``signoff/salp_pfb_eco2.toml`` and ``signoff/salp_pfb_eco3.toml``.

Clocks
------

=========  =========  ===================  =====================
Clock      Port       func                 scan_shift, scan_capture
=========  =========  ===================  =====================
clk_core   clk_core   13.333 ns (75 MHz)   50 ns (20 MHz)
pclk       pclk       20 ns (50 MHz)       50 ns (20 MHz)
=========  =========  ===================  =====================

The two clocks are asynchronous, and pclk may stop while no APB transfer is
in progress. Both clocks must run while a reset is asserted, because the
minimum lengths under *Resets* count their edges. The only crossings are the APB handshake in ``pfb_apb_bridge``
and ``pfb_regfile``, the core-reset flag into pclk, the copy of presetn into
clk_core and the reset synchronizers. Every register, STATUS
included, lives in clk_core, so a later register needs no new crossing.

APB handshake
^^^^^^^^^^^^^

An APB access becomes a four-phase handshake into clk_core. The pclk side
raises ``req`` with the address, write data and direction held in registers
that have no reset. The core side synchronizes ``req`` through two flip-flops,
performs the access once, places the read data and the error bit in registers
that have no reset, and raises ``ack``. The pclk side synchronizes ``ack``,
completes the APB transfer with PREADY, and lowers ``req``. The core lowers
``ack`` when it sees ``req`` low, and the pclk side raises no new request until
it sees ``ack`` low. The idle state is ``req`` and ``ack`` both low, so a reset
of either side alone leaves no request that could be performed again. The held
registers change only while the handshake is idle, so neither reset can change
what the other clock is sampling.

A transfer is counted in pclk cycles from its setup phase to the cycle with
PREADY, both included. The bridge raises ``req`` at the end of the setup phase.
The core's synchronizer takes it at the second clk_core edge after that, and
the core performs the access and raises ``ack`` three edges later, within the
next 3 to 4 pclk cycles. ``ack`` then takes 3 pclk cycles, two in the pclk
synchronizer and one for PREADY. Before it raises ``req``, the bridge waits
until the previous ``ack`` has fallen through its synchronizer, which holds
``req`` back by up to 3 pclk cycles when no idle cycle (``apb_psel`` at 0)
precedes the setup phase, and by one cycle fewer for each idle cycle. An APB
transfer takes 7 to 8 pclk cycles on an idle bus, where at least three idle
cycles precede it, and at most one more for each idle cycle fewer, so up to 11
when it follows another without an idle cycle.

Resets
------

Both resets are active low, asserted asynchronously and released through their
own ``pfb_reset_sync`` of two flip-flops. Edge 0 is the second rising edge of
``clk_core`` after the first one that samples ``rst_core_n`` high. In test mode
(``test_mode`` = 1) the synchronizers are bypassed and the tester controls the
resets directly.

================  ========================================================
Reset             Effect
================  ========================================================
rst_core_n alone  The schedule, the datapath, the registers (CTRL and STATUS
                  included) and the core side of the handshake clear.
                  Samples and soft-decision words are not accepted, and
                  ``sdo_valid`` and ``bin_valid`` are 0. A flag that the core
                  is in reset is synchronized into pclk. While it is set, the
                  bridge answers every APB access with PSLVERR without raising
                  a request, and it lowers the request of an access in flight
                  and completes that access with PSLVERR (or, if the
                  acknowledge came first, normally). SRAM contents stay, but
                  whether an SRAM write that overlaps the reset has landed is
                  undefined. The chip selects of the coefficient and map SRAMs
                  are driven by registers that a copy of rst_core_n clears at a
                  clock edge (asserted and released synchronously), and their
                  address and data registers have no reset, so no other word
                  of those SRAMs can be written while the reset takes effect.
presetn alone     The pclk side of the bridge clears and PREADY is 0. The core
                  side of the handshake is cleared by a copy of presetn that
                  is asserted and released synchronously in clk_core. An access
                  whose request had reached the core is performed completely or
                  not at all. The registers and the datapath keep running.
================  ========================================================

Minimum lengths
^^^^^^^^^^^^^^^

Each reset must stay asserted for at least 160 ns (8 pclk cycles, 12 clk_core
cycles) in functional mode, and for at least two cycles of the 50 ns test clock
in test mode. The length is set by the longest chain that the reset must clear:

- rst_core_n: the core-reset flag needs up to 3 pclk edges (60 ns) to reach the
  bridge, and one more to lower ``req`` (80 ns). The synchronously asserted copy
  for the SRAM inputs needs 3 clk_core edges (40 ns). Twice the longer chain
  gives 160 ns.
- presetn: the clk_core copy needs 3 clk_core edges (40 ns) to assert and one
  more to lower ``ack`` (53 ns). The pclk side then samples ``ack`` low before it
  raises a new request. Twice that chain is 107 ns, rounded up to the same
  160 ns.

An APB access may start in the first cycle after presetn's synchronizer
releases the pclk side. An access whose setup phase is sampled at one of the
first five pclk edges after rst_core_n rises can complete with PSLVERR, and from
the sixth edge on it is performed. Samples are accepted from edge 0.

Modes and scan
--------------

============  ===========  =========  ==========================
Mode          test_mode    scan_en    Clocks
============  ===========  =========  ==========================
func          0            0          clk_core 75 MHz, pclk 50 MHz
scan_shift    1            1          both 20 MHz
scan_capture  1            0          both 20 MHz
============  ===========  =========  ==========================

In scan capture the tester pulses only one of clk_core and pclk in each
capture cycle and holds rst_core_n and presetn high, because hold is not timed
on the paths between the two clocks.

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 7
holds the pclk flip-flops, and chains 0 to 6 the clk_core ones, balanced within
5%. Each ``scan_out`` bit is the AND of ``test_mode`` and its chain's last
flip-flop, so it is constant 0 in functional mode. In the RTL the chains are
empty and ``scan_out[i]`` is ``scan_in[i]`` AND ``test_mode``. SRAM contents are
not scanned. Every clock gate is a ``sky130_fd_sc_hd__sdlclkp`` behind
``pfb_clock_gate``, with its test enable on ``scan_en``.

Floorplan
---------

The outline is a rectangle in the ratio 2:1 with its long edges north and
south. The starting utilization of 44% is OpenROAD's floorplan figure: standard
cells and macros over the core area, taken after scan replacement and before
taps, buffering and the clock tree. The first synthesis replaces the plan's
estimate of the area. The figures of the current outline, and the run that
measured them, are in the README.

The base RTL is frozen at commit c82e970. On its netlist (TAPS = 5, 5,507 scan
flip-flops) the 44% floorplan gives a die of 3151.68 x 1575.84 um, that is
4,966,543 um2, with a core of 4,863,160 um2 and 44.15% utilization. This die
area is the outline goal of the sign-off configuration (``die_area_um2``).

The nine macros (479.78 x 397.5 um) stand in two rows, 60 um apart within a
row, with read ports facing the band between the rows:

=====  ==================================================  ===========  ===============
Row    Macros, west to east                                Orientation  Port 1 faces
=====  ==================================================  ===========  ===============
North  ``u_hist0``, ``u_hist1``, ``u_hist2``, gap,          MX           south, the band
       ``u_map``, ``u_phase``
South  ``u_coef0``, ``u_coef1``, ``u_coef2``                R0           north, the band
South  ``u_reorder`` under ``u_phase``                      MX           south, bin pins
=====  ==================================================  ===========  ===============

Each row's y puts its pin edge 0.8 um inside a line of the 6.9 um global-routing
grid, counted from the die origin, because edges at 2.5 and 3.6 um from a line
overflowed. The band between the rows carries the datapath from west to east:
the FIR under the history and over the coefficient macros, the pre-rotation and
FFT in the middle, the rotator under ``u_map`` and ``u_phase``. A 100 um channel
along the north edge holds the sample writer over the history port 0 pins. The
APB bridge and register file sit in the gap between ``u_hist2`` and ``u_map``,
under the APB, clock, reset and test pins. A 100 um channel along the south
edge holds the coefficient write ports and the reorder read side, with the bin
pins under ``u_reorder``.

Soft-decision corridor
^^^^^^^^^^^^^^^^^^^^^^

The 129 bus nets need horizontal tracks straight across the band. On met3 only
about two of every four tracks in a row run straight past the grid's via
stacks, and the global router's layer adjustment takes a further share, so the
corridor is about 280 um tall (y 640 to 920 in the plan) and is a placement
blockage that admits only the bus's own registers and repeaters. The FIR's lanes
sit above it (history capture and multipliers) and below it (coefficient capture
and lane rotation). The 72 rotated coefficient bits cross the corridor on met2
and met4. Each vertical cut line through the band keeps at least 129 met3 tracks
free for the bus. ``make check-corridor`` counts them on a placed or routed
database: between the two register stages' regions, a met3 track is taken at
a cut line where a supply shape on met3 (a via stack's pad) or a macro comes
within a wire width and spacing of it, or where a signal net other than the
bus runs on it across the line. Of the 412 met3 tracks in the band, the supply
shapes take at most 103 at any cut line, about one in four rather than the two
in four of the estimate above. On run f1's routed base, other nets' wires take
up to 46 more, so at least 263 tracks stay free for the bus at every cut line;
after ECO 1 also 263, and after ECO 2, whose repeaters run along the corridor,
260.

In release 1.0 the router did not use them. In run f1 the 129 bus nets
crossed the middle of the corridor on met1 (338 mm of their horizontal wire
between the two stages, against 26 mm on met3), although the global route took
80% of met1's capacity away there, and the antenna stage added 4,371 diodes on
514 of the pipe's nets. From release 1.1 the pass-through leg has no met1 for
signals. A routing obstruction on met1 covers the middle region between the two
stages' regions, with openings only over the repeater columns, so that the
repeaters' pins stay reachable. met2 and met4 stay open for the vertical
crossings, and the bus runs straight on met3 from stage to stage.

The leg's repeaters stand in four columns across the middle region, at x
159.2, 1099.9, 2040.7 and 2981.4 um on the current outline, 941 um apart. Each
of the 129 bits has a buf_8 in each column, in the row of its stage 1
register (a second bit in the same row goes one cell east). Detailed
placement builds the leg itself: it takes out the buffers that timing-driven
global placement left along it and connects the columns, and the repeaters
are marked do-not-touch, so later repair neither resizes nor moves them.

The spacing is found by query at detailed placement. With met3's resistance
and capacitance per um and the buf_8 timing view, the resizer's delay model is
fastest per um at about 3,700 um of wire between repeaters, longer than the
2.85 mm leg, so delay does not set the spacing. The antenna rule does. Every
met3 segment reaches its driver's diffusion, so the diffusion-dependent met3
side-area ratio of the technology LEF applies. With the LEF's gate and
diffusion areas and a 10% margin it allows 1,171 um of met3 into a buf_8
input and 296 um into the stage 2 loads. The outer columns therefore stand at
the two ends of the leg, which also keeps the stage 1 registers' weak outputs
on short segments, and the inner columns divide the rest evenly.

The corridor check reports the bus's routed length per layer between the two
stages' regions and fails when less than 90% of that horizontal wire lies on
met3. On a placed database it counts tracks only. Its self-test adds a supply
shape at the worst cut line and, separately, takes the bus's met3 wire as met1
in memory, and both must fail. The rule judges the bus as a whole, so a few
nets on met1 would pass it. The leg's stage-to-stage slack at both corners is
in the run record.

ECO whitespace
^^^^^^^^^^^^^^

Two boxes are held at 50% density for the ECO cells: one beside the FFT output
registers (ECO 1, 103 cells) and one beside the STATUS flags and read data of
the register file (ECO 2, 67 cells). A box's area is four times the area of its
revision's cells, taken as the cell count times the mean cell area of the
served registers' module, so that at 50% density twice the cells' area stays
free. It is square where it fits, otherwise 2:1 or 4:1, in whole rows and
sites. After global placement a search around the served registers' centroid
takes the nearest position whose rows are whole (the tap stage cuts the rows
10 um around each SRAM, so a whole row is clear of the macro and its halo) and
that overlaps no blockage, region or other box. Cells nearest a box edge are
then moved just outside it until the box is at most half full.

The floorplan check fails on a box more than 100 um from its registers'
centroid, or overlapping a macro with its 10 um halo, a blockage, a region or
the core edge. Its self-test grows one box over ``u_map`` and moves the other
half onto ``u_hist2`` in memory, and both must fail. The ECO scripts place their
cells in the nearest box, and put repeaters on nets that leave the box for
several hundred um. Later stages (the clock tree, repair and legalization with
the boxes lifted) can fill a box again, which the check does not measure.

SRAM read capture
^^^^^^^^^^^^^^^^^

The macros give read data after the falling edge, which leaves about 5.3 ns to
the next rising edge at the slow corner. Each dout pin drives at most 27.56 fF,
so its capture register sits within about 100 um of routed wire, or behind one
buffer at the pin. The read data goes invalid shortly after the next rising
edge, and no Liberty arc describes that, so static timing does not check the
hold side of the capture registers.

The clock must therefore reach the SRAM clock pin at least 0.05 ns after it
reaches every register that captures that port's read data, at the slow and at
the fast corner. This lead is the earliest arrival at the SRAM clock pin minus
the latest arrival at the capture register's clock pin, both with the 5%
on-chip derates of sign-off, and with the pessimism of their common path
credited back. ``make check-sram-clock`` measures it on the routed database and
its extraction at each corner.

No output hold is credited to the macro. Its Verilog model turns dout to X one
time unit after the rising edge (``T_HOLD``, 1 ns under the testbench's
timescale), which the model itself calls arbitrary, and its Liberty view has an
arc from the falling edge only, at typical, so a figure taken from it would be
optimistic at the fast corner. What remains is the hold uncertainty that every
hold check carries. The derates and the difference between the corners vary
from port to port, so they are measured rather than budgeted. Where an SRAM
clock and its readers part at the root of the tree, the derates alone take
about a tenth of the insertion delay, about 0.35 ns at the slow corner of the release 1.1 tree.

======================================  =========  ==================================================
Term                                    Lead, ns   Source
======================================  =========  ==================================================
Output hold of the macro                0          none credited (model arbitrary, no Liberty arc)
Hold time of the capture registers      0          not credited (kit: -0.036 to -0.049 ns at the fast
                                                   corner, -0.14 to -0.24 ns at the slow corner)
Hold uncertainty of clk_core            0.05       clock constraints
5% on-chip variation, early and late    measured   on both arrivals, below their common point
Difference between the corners          measured   the check runs at the slow and the fast corner
Required lead                           0.05
======================================  =========  ==================================================

The tree stage sets each port's lead to 0.15 ns or more on placement
parasitics (*Clock tree*, step 6, and delay buffers at the SRAM clock buffer),
and the extraction moves it: on run r13's base the long wires from the leaves
to the SRAM clock buffers came out about 0.3 ns faster than estimated, and
four ports ended 0.005 to 0.033 ns short at the fast corner. From release 1.2
each closure pass measures every port's lead by ``scripts/check_sram_clock.tcl``
on the extraction of its input, at each corner in a session of its own, and
puts clkbuf_2 delay buffers in front of the SRAM clock buffer of each port
under 0.10 ns at either corner: one for each 0.055 ns short at the fast
corner or 0.16 ns short at the slow corner, whichever needs more, up to four.
The same pass's hold repair then sees the later SRAM clock at the SRAM
inputs, and the second pass measures again on the first one's extraction.

Clock tree
^^^^^^^^^^

clk_core has about 4,200 register sinks, 19 clock gates and 18 SRAM clock
pins spread over the 3151.68 x 1575.84 um die, with its root buffer beside the
clock pin on the north edge. In release 1.0 the tree reached the port
registers 4.92 to 5.34 ns after the pin at the slow corner, because the tree
builder took the clock gates as macro sinks, built a separate tree to them and
then delayed the whole register tree to match the gates' subtrees (free
registers at a mean of 5.5 ns, 15 to 16 buffer levels deep, at the clock-tree
stage of run r1).

From release 1.1 the clock gates do not set the tree's depth:

1. Each gate moves to the centre of its registers (the soft-decision pipe's
   two gates keep their fixed places) and is taken off the clock.
2. One call of the tree builder builds the free register tree of each clock
   and each gate's own tree as separate roots, so no latency balancing
   against the gates takes place. A register that the builder drives
   straight from a trunk buffer moves to the nearest leaf of its tree,
   because the feed and split buffers that later steps hang on trunk nets
   load them down (0.64 ns of clock slew at such a register in run r16).
3. Each gate is hung on the register tree at the buffer whose arrival, plus
   the gate's own branch delay down to its registers, comes nearest the free
   registers' mean, early rather than late. A buffer more than 300 um from
   the gate gets a clkbuf_16 beside it that drives the wire to the gate.
4. Early gates get delay buffers at their outputs until their registers'
   mean lies within half a buffer of the free registers' mean.
5. Each register on a port path more than 0.25 ns from its clock's register
   mean is aligned: an early one gets clkbuf_2 delay buffers in front of its
   clock pin, a late one moves to a leaf within 250 um, of the same clock
   source, whose arrival lies nearer the mean.
6. The SRAM clock pins are hung on the tree behind their readers (*SRAM read
   capture*), each behind a clock buffer placed just outside the macro edge
   next to the pin, so that the long wire ends on the buffer's input rather
   than on the SRAM pin. Where that buffer stands more than 150 um from its
   leaf, the long wire is driven by a feed buffer of the leaf's size placed
   beside the leaf and fed from the leaf's input, so that the leaf's own
   registers see none of that wire. The port registers' clkbuf_2 delay
   buffers are never taken as leaves or as targets for a late register.

The free registers are reached through six to nine clock cells, mostly
clkbuf_16 (run r3). With 200 to
500 um of wire a level costs 0.40 to 0.50 ns at the slow corner, so the
insertion delay is about 3.5 ns there rather than the 3 ns that a 0.3 ns level
would give. Larger sink clusters (40 sinks within 150 um) did not remove a
level. The tree must meet:

===================================  ===========================================
Figure                               Target
===================================  ===========================================
Insertion delay at the registers     about 3.5 ns at the slow corner
Spread of clk_core at the port       within 0.5 ns of the register mean at
registers                            each corner (aligned to 0.25 ns at the
                                     clock-tree stage)
SRAM read-capture lead               at least 0.05 ns at each corner
Clock slew at register clock pins    at most 150 ps at the typical corner
                                     (sign-off's limit); checked at 135 ps at
                                     the clock-tree stage on placement
                                     parasitics and at 150 ps at the closure
                                     on the slow extraction, both with the
                                     typical views
Hold                                 met at both corners after repair
===================================  ===========================================

Release 1.1's first sign-off attempt (a probe on run r3's base) found 230
register clock pins at up to 455 ps at the typical corner: leaf nets that also
carried the long wires to SRAM clock buffers, and one port delay buffer taken
as the leaf of an SRAM pin 539 um away. The tree's ordinary leaves reach 0.144
to 0.146 ns there, because the level above the leaves drives 10 to 20 leaf
buffers over up to 800 x 500 um at 0.39 to 0.56 ns of slew, and the fullest
leaves drive 30 registers. So the clock slew holds only about 5 ps to the
limit (sign-off read 144.8 ps on the bases of runs r5c and r6); the checks use
the limit itself, which the slow extraction makes conservative. Trials with
smaller sink clusters (24, 20 and 16 sinks) made the worst pin slower, not
faster (record of runs r5c to r7). A clean rebuild of that flow (run r7)
stopped in the closure at 0.151 ns.

After run r6r the clock-tree stage splits the slowest leaves: each
leaf whose worst sink is over 0.19 ns at the slow corner on placement
parasitics gets a twin on its own input net, and the two take the halves of
its sinks across the leaf's longer side, each placed at its half's centre. On
run r6's placement this split 12 leaves and took the worst clock pin from
0.146 to 0.126 ns at the typical corner; the stage's check now holds 135 ps,
10% under the limit. That build went no further than the clock-tree stage
(worst setup slack +0.073 ns and hold +0.048 ns after the stage's repair,
against +0.372 and +0.050 ns without the split). Its global route had no
overflow, and after the stage's repair worst setup +0.016 ns and hold
+0.031 ns (run r6: +0.008 and +0.031 ns), and its detailed route ended at 0
violations. In the clean release run r9 (commit 7144548) the stage split 12
leaves and its check read 0.126 ns; the closure's check read 0.133 ns on the
slow extraction, and sign-off read 126.3 ps on the base and on ECO 1, where
run r6r had read 144.8 and 149.0 ps.

With so little margin, a revision can take a leaf over the limit. The
incremental detailed route of ECO 1 moved the wires of one full leaf beside
its new cells (65.8 to 74.6 fF) without touching its pins, and sign-off read
149.5 ps on that revision. ECO 2 first hung its flags on the nearest start
flop's leaf, and sign-off failed 31 pins at 155.3 ps (run r5c). ECO 2 now
weighs the leaves of its signal within 100 um of each new flop and takes the
one with the lowest slew with the flop on it (*ECO 2*).

``make clock-report`` gives the tree's insertion delay, levels, buffers and the
gates' branches against the free registers at both corners on the closed
database and its extraction, with the clock power. The run records give the
figures.

Closure margins and stage checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The layout must reach sign-off on any machine, not only on one machine's exact
result, since OpenROAD's results at a fixed thread count differ between
machines. Each repair therefore aims at the sign-off limits less a margin, and
each stage that repairs a rule checks that rule again after its last change
and fails the make when the result breaks it:

==========================  ====================  ==================  ==================
Rule                        Sign-off limit        Repaired to         Stage check
==========================  ====================  ==================  ==================
Slew                        1.5 ns                1.275 ns            1.35 ns
Capacitance                 each pin's Liberty    80% of the limit    90% of the limit
                            limit (27.56 fF on
                            an SRAM dout pin)
Antenna ratio               the kit's rule        85% of the rule     the rule, no net
                                                                      over it
Setup                       0 ns                  +0.05 ns            +0.02 ns
Hold                        0 ns                  +0.1 ns             +0.05 ns
==========================  ====================  ==================  ==================

A rebuild on one machine at a fixed thread count should give the same
databases, and runs r11 and r11b, and r12 and r12b, did. For that, a list that
sets the order in which a step visits cells (a fence group's members, an SRAM
port's capture leaves) is sorted by instance name, never by object handle,
whose text holds a memory address that changes between runs (design review,
row S9).

The figures are taken on the flow's own extraction (the kit's maximum rules at
the slow corner, minimum at the fast one), one corner a session, with the
flow's constraints, which leave scan_en and test_mode free so that shift and
capture paths are timed too. OpenSTA has no capacitance margin of its own, so
the closure and its check read copies of the timing views with every
``max_capacitance`` scaled.

The antenna stage runs up to five diode rounds at 85% of the rule, each
followed by an incremental detailed route, while a round still adds diodes,
then a jumper round if nets are still over the rule. A net that neither
repairs (the router's GRT-0243) gets its gates upsized to at least four times
their gate area, up to drive 16, and is routed again. Because every route
moves neighbouring wires, diode rounds then run again while nets are over the
rule. The stage fails the make if any net is still over the rule. (Run r4
stopped the stage with three rounds: the third still added 67 diodes and its
route put a clock leaf net over the rule, which one more round repaired.)
The closure runs two passes, each reading the extraction of the one before,
and checks the second pass's result at both corners. A third pass runs only
when that check fails, and the make fails when the third pass fails it too.
``make closure-check-self-test`` runs the check with every limit tightened and
every diode taken off in memory, and must fail on each of its five figures.

Before an incremental detailed route, the wires of nets that end on a router
tile border inside one of their own pins are taken off. The router's first
iteration gives each 7 x 7 gcell tile the pins that the kept wires touch, and a
tile that takes such a pin in while every access point of the pin lies in the
next tile stops with DRT-1231. This is what stopped the antenna stage of runs
f1 and r1 on ``u_sample_writer/live[1]`` RESET_B, where no diode was placed.
A route that stops is not run again in the same session, because the router
keeps the stopped run's markers: the second route of run r1 reported 2,438
violations that the written database did not hold.

Power
^^^^^

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. The
met5 straps are the block's supply pins and carry the chip grid. Macros join
met5 through their met4 rings. Signals use met1 to met4. Static IR drop is held
to 3% of 1.8 V (54 mV) on each rail, with each SRAM drawing 5 mW.

Timing budgets
--------------

Every port has a register next to it. The port delays count from the mean clock
arrival at the registers, so the clock tree's latency does not eat the budget.
The block is one flat level, so the timing that sign-off reports on it is the
flat timing of the whole design. No timing model of a partition stands in for
any part of it.

=====================  =========  =========  ==============================
Interface              Budget     Left        Note
=====================  =========  =========  ==============================
smp_* in               5.3 ns     8.0 ns     north channel, one register
apb_* in and out       8 ns       12 ns      pclk, 20 ns period
bin_* out              6.0 ns     7.3 ns     south channel
sdi_* in               6.7 ns     6.6 ns     register within 150 um of west
sdo_* out              5.3 ns     8.0 ns     register within 150 um of east
=====================  =========  =========  ==============================

The pass-through leg from the first stage to the second crosses about 2.8 mm,
about 3.6 ns with repeaters, inside the 13.333 ns period. The SRAM read capture
has about 5.3 ns from the falling edge. The FFT's add-subtract-select feedback
loops take one element per cycle by construction, so each loop is one
register-to-register path of an add or subtract and a select. The flow's
mapping turns their adders into carry chains of majority cells, and they still
close with about 3.3 ns to spare in the units' own synthesis at the slow corner.
The worst placed paths are the final additions of the twiddle multipliers,
outside the loops (see the runs).

Sizes
-----

The plan estimated 39,100 cells with six taps. The first synthesis (run s1 in
the runs table, ORFS synthesis with the project's settings) counted every
standard cell of each unit, buffers included, once with six taps and once with
five:

===================================  ==============  =========  =========
Unit                                 Plan estimate   TAPS = 6   TAPS = 5
===================================  ==============  =========  =========
Polyphase FIR                        21,000          8,986      7,617
FFT                                  8,500           23,080     23,155
Rotator                              3,500           7,426      7,482
Pre-rotation                         1,500           4,570      4,475
Register file and APB bridge         1,600           503        503
Reorder buffer, with its tag store   1,800           759        744
Soft-decision bus                    700             260        260
Sample writer                        500             525        577
Reset synchronizers and top level    none            25         25
Total                                about 39,100    46,134     44,838
===================================  ==============  =========  =========

A tap moves about 1,300 cells, not the 3,500 of the plan, because the FIR's
carry-save products are smaller than planned, while the FFT is almost three
times its estimate (its four twiddle multipliers of up to 21 x 16 bits and 63
words of delay line). Five taps come nearer 39,000, so TAPS is 5, and the
planned size of the block is corrected to the measured count of about 44,800
cells. The sign-off ceiling of 78,000 cells stands. Figures that rest on the
SRAMs' typical-only Liberty view, which sign-off derates by 10% at the slow and
fast corners, are estimates.

Implementation
--------------

Units
^^^^^

==========================  ===============================================  =====================================
Unit                        Work per cycle                                   Memories
==========================  ===============================================  =====================================
``pfb_sample_writer``       accepts a sample, writes it to the beam's ring,  ``u_hist0..2`` port 0
                            owns the round counter, the cuts and the frame
                            tags
``pfb_fir``                 reads one branch (five samples, five taps),      ``u_hist0..2``, ``u_coef0..2`` port 1
                            forms five complex-by-real products and their
                            sum
``pfb_prerotate``           multiplies each branch output by its half-bin    none
                            twiddle
``pfb_fft``                 one element of the 64-point delay-feedback FFT   none, delay lines in flip-flops
``pfb_rotator``             reads the bin's map entry and phase, advances    ``u_map`` port 1, ``u_phase``
                            the phase, rotates the bin
``pfb_reorder``             writes a frame in FFT order and reads its        ``u_reorder``
                            active bins in frequency order in the next slot
``pfb_apb_bridge``          APB3 slave on pclk, pclk side of the handshake   none
``pfb_regfile``             core side of the handshake, CTRL, STATUS, the    ``u_coef0..2``, ``u_map`` port 0
                            coefficient and map windows
``pfb_sd_pipe``             two register stages of the soft-decision bus     none
==========================  ===============================================  =====================================

SRAMs, clock gates and synchronizers sit behind ``pfb_sram``,
``pfb_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1``, test enable on
``scan_en``), ``pfb_sync`` and ``pfb_reset_sync``. ``pfb_pkg`` holds TAPS and
the frame tag.

Element stream
^^^^^^^^^^^^^^

The FIR, pre-rotation, FFT and rotator pass elements to each other on one form
of stream, one element per cycle, the 64 elements of a frame in consecutive
cycles, and frames back to back in slot order:

===============  =====  ==================================================
Signal           Width  Meaning
===============  =====  ==================================================
``*_valid``      1      an element is present
``*_first``      1      element 0 of its frame
``*_beam``       2      beam of the frame
``*_index``      6      time index p (FIR, pre-rotation) or bin c (FFT on)
``*_tag``        5      frame tag: live, emit, first (f = 0), f mod 4
``*_i, *_q``     16     data, two's complement
===============  =====  ==================================================

Every frame passes through, live or not, so the schedule never stalls. The
FIR reads the coefficients one cycle ahead of the history, from an address
counter that follows the slot schedule from reset, so the coefficient SRAMs'
port 1 is read in every cycle, reset included. Units
downstream of the FFT use ``*_index`` as the bin number, which the FFT delivers
in bit-reversed order.

Cuts and tags
^^^^^^^^^^^^^

The sample writer owns the round counter. At cut C(b, r) it takes the enable
bit, decides live, emit, first and f mod 4, and passes them with the ring's
newest index to the FIR. It reports each cut (beam, live) to the register file,
which counts each beam's live frames in flight. The reorder buffer reports each
frame that leaves it (beam, live). STATUS.running[b] is the beam's live state
at its last cut OR a non-zero count of its live frames in flight.
