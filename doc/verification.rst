Salp-PFB verification
=====================

The top-level testbench (``tb/salp_pfb_tb.sv``) drives ``salp_pfb`` at its ports
only and judges every run itself. Runs that check the data path compare each
delivered bin with the reference model (``model/pfb_model.py``), which
implements the arithmetic and the schedule of *Salp-PFB specification* step by
step. The model does not run during simulation. It writes case files once, with
``model/gen_cases.py``, and the testbench reads them with ``$readmemh``.

Testbench
---------

You build the testbench with Verilator (``--binary --timing``) from the project
root, and you choose a run with ``+test=NAME``. The sign-off tool appends
``+period_ns=13.333``, which sets the clk_core period. A run from a case file
reads ``tests/cases/NAME.hex``, and ``+case=PATH`` reads another file in its
place. Every run prints its progress and ends with ``BENCH PASS``, or with an
``ERROR`` line that gives the first fault and then ``BENCH FAIL``.

pclk runs at 20 ns and starts 3.7 ns after clk_core. Because three clk_core
periods are 39.999 ns, the phase between the clocks drifts through the run.
Inputs change 1 ns after the rising edge of their clock, and outputs are
sampled at the falling edge. Outside the ``scan_flush`` run, ``test_mode`` and
``scan_en`` stay at 0 and ``scan_in`` takes random values. Both resets are
asserted from time 0 and released after 200 ns, presetn first. Edges are
numbered as in the specification, so edge 0 is the second rising edge after the
first one that samples ``rst_core_n`` high. No output is judged before a reset has been
asserted for 100 ns.

Checks in every run
^^^^^^^^^^^^^^^^^^^

These checks run in every cycle of every run:

=============================  ==========================================================
Ports                          Check
=============================  ==========================================================
``sdo_valid``, ``sdo_data``    A reference pipe of two stages gives the expected value.
                               A word sampled on the sdi ports at edge k is on the sdo
                               ports when edge k + 2 samples them. Words at edges before
                               edge 0 are dropped, ``sdo_valid`` is 0 while
                               ``rst_core_n`` is low, and ``sdo_data`` holds while
                               ``sdo_valid`` is 0.
``bin_*``                      Every output is 0 while ``bin_valid`` is 0, and
                               ``bin_valid`` is 0 while the core is in reset.
``apb_*``                      ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0
                               outside the completing cycle of a transfer, which
                               includes every cycle with ``apb_psel`` at 0 and the
                               setup phase. ``apb_prdata`` is 0 when a write
                               completes.
``scan_out``                   0 while ``test_mode`` is 0, at the falling edges of
                               both clocks.
=============================  ==========================================================

The soft-decision bus carries random words with random gaps in every run. A
transfer that gets no ``apb_pready`` within 64 pclk cycles fails the run, and so
does a watchdog on the simulated time.

Bins and frames
^^^^^^^^^^^^^^^

The testbench splits the bins into frames. A bin starts a new frame when its
beam differs from that of the previous bin, or when it does not follow the
previous bin in frequency order (32 to 63, then 0 to 31). Runs with flag bit 0
set compare every bin, in order, with the expected list, and fail at the first
difference, at a bin beyond the list, or when the list is not used up at the
end. The workload run prints ``FIGURE frame_cycles``, the mean number of edges
from the first bin of a frame to the first bin of the next frame of the same
beam, over every beam.

The tone run finds the tone bin of each beam from its own input, from the mean
phase step between successive samples of the beam, and then applies the rules
of the tone case. It also checks each frame against the map of the
configuration, as the directed runs do.

The directed runs load random maps and coefficients themselves and check each
frame against the map, without the model. Every active bin must appear once, in
frequency order, with the carrier ordinal counted from the last bits and with
its own last bit. A frame cut short by a core reset is not judged.

APB transfers
^^^^^^^^^^^^^

The configuration writes run back to back from the eighth pclk cycle after the
release of ``rst_core_n``, and each must complete without PSLVERR. The run fails
if they end at or after edge 256 x R0. An event starts its transfer in the
first pclk cycle after its edge. An event that finds the previous transfer
still running starts late with a note, except a CTRL write, which fails the
run.

An access whose setup phase is sampled at one of the first 5 pclk edges after
``rst_core_n`` rises may complete with PSLVERR, and any later access must not.
A write that completes with PSLVERR must leave its register unchanged. The
master drops a transfer when presetn is asserted, and its next setup phase
comes in the first cycle after presetn's synchronizer has released the pclk
side (the third pclk edge after the release).

Runs
----

The sign-off configuration runs each name below once. The case runs are
described under `Cases`_.

==============  ==================================  ===========================================  ==============
Run             Drives                              Checks                                       Findings
==============  ==================================  ===========================================  ==============
``workload``    case workload, full-rate traffic    every bin against the model, STATUS reads,   R1, R2, R4,
                                                    throughput (``FIGURE frame_cycles``), the    R5, R7, A2
                                                    soft-decision bus under load. Its activity
                                                    gives the power figure.
``tone``        case tone                           the tone rules without the model, and the    R1
                                                    map order of every frame
``burst``       case burst                          every bin against the model, a deferred      R2, R5, R7, A2
                                                    write followed by a sample one edge later,
                                                    the rate-error bits
``enable``      case enable                         every bin against the model, running bits,   R4
                                                    PSLVERR of a beam not yet running
``disable``     case disable, with a full-scale     every bin against the model, PSLVERR while   R6, A4
                tone on beam 3                      running, the new carriers after the enable,
                                                    the rotator's saturation on I and Q
``rate``        case rate                           rate-error bits, W1C and ignored running     R2, R8
                                                    bits
``core_reset``  two beams under traffic, then       no bins and no register change after a       R3, A1, A3
                ``rst_core_n`` alone: at 160 ns     release without APB traffic, STATUS 0,
                with the bridge idle, during 10     samples offered during the reset are not
                CTRL and coefficient writes,        taken, a write inside a reset gets PSLVERR,
                around an access inside the         a coefficient word is old or new and no
                reset, and before an access set up  other word changes, no late replay, the
                in each of pclk cycles 1 to 8       access in cycles 1 to 5 may get PSLVERR
                after the release                   and leaves CTRL unchanged if it does, the
                                                    next access is performed, the beams
                                                    deliver frames again afterwards
``apb_reset``   beam 0 under traffic, presetn       CTRL and the coefficient word are the old    R13, A1
                alone asserted in each of 16 pclk   or the new value and a completed write has
                cycles of a CTRL write and of a     landed, the neighbouring word and CTRL are
                coefficient write, at random        unchanged, an access in the first cycle
                phases, and with the bridge idle    after the release is performed, no late
                                                    replay, beam 0 keeps its frame rate and
                                                    the soft-decision bus keeps running
``reset_both``  random inputs with both resets      clean state and a first access after both    R3, A1, A3
                high, then both resets together;    resets, CTRL 0 after every core reset and
                ``rst_core_n``, presetn and both    old or new after presetn, coefficient
                together in each of pclk cycles     words old or new, sentinel words unchanged,
                0 to 13 of a CTRL write and of a    the next access in the first cycle allowed,
                coefficient write; both resets      no late replay, no bins
                released in either order
``registers``   every window, unmapped              reset values, read-back with MAP bits 29:16
                addresses, byte address bits 1:0,   and COEF bits 31:24 at 0, PSLVERR and 0 for
                CTRL and STATUS writes, beam 1      unmapped addresses, PSLVERR for the windows
                enabled under traffic with two      of a running beam, reads during traffic,
                samples at consecutive edges        the rate-error bit set, kept by a write of
                                                    0 and cleared by a write of 1, running bits
                                                    ignored by writes, running clear within
                                                    four rounds of the disable
``sd_bus``      soft-decision words with 100, 90,   latency, hold while invalid, ``sdo_valid``
                50, 10 and 0% valid, core resets    0 during and after a core reset, no effect
                and presetn pulses                  of presetn
``scan_flush``  256 edges in functional mode, then  ``scan_out`` 0 with ``test_mode`` at 0, the
                scan shift (``test_mode`` and       delay L of each chain, then a clean state
                ``scan_en`` at 1, resets held       after both resets
                high) of random bits on every
                ``scan_in`` bit for 2,560 pclk
                cycles, then both resets
==============  ==================================  ===========================================  ==============

In the ``scan_flush`` run every ``scan_in`` bit gets its own random sequence.
Bits 0 to 6 change after the rising edge of clk_core and bit 7 after that of
pclk, because chain 7 holds the pclk flip-flops. Each bit and its ``scan_out``
bit are recorded at the falling edge of the chain's own clock. The run searches,
chain by chain, for the smallest delay L from 0 to 2,000 cycles at which
``scan_out`` repeats ``scan_in`` over the whole record, skipping the first L
samples, which hold the chain's old contents. At least 512 bits are compared for
every L, and the run fails for a chain that has no such L. In the RTL the chains
are empty, so the RTL passes with L = 0 on every chain. On a netlist with
stitched chains, the run prints the length of each chain.

Case files
----------

A case is one file ``tests/cases/NAME.hex`` of 64-bit words in hexadecimal, one
word a line, generated by ``model/gen_cases.py`` and committed with it. Its
sections follow each other without gaps:

=========================  ===============================================================
Words                      Content
=========================  ===============================================================
header, 8 words            0: 0x5A1B_0001, the format version; 1: start round R0;
                           2: number of stream edges N; 3: number of configuration
                           writes Nc; 4: number of timed events Ne; 5: number of expected
                           bins Nb; 6: flags (bit 0: compare bins with the model);
                           7: number of edges to run after the stream, for draining
configuration, Nc words    {16'b0, addr[15:0], data[31:0]}: APB writes made before R0,
                           each expected to complete with PSLVERR 0
stream, N words            {45'b0, valid, beam[1:0], i[7:0], q[7:0]}: the sample input at
                           edge 256 x R0 + word index
events, 2 x Ne words       first word {type[7:0], edge[31:0], addr[15:0], 8'b0}, second
                           word {mask[31:0], data[31:0]}; edge counts from edge 256 x R0
expected bins, Nb words    {17'b0, beam[1:0], index[5:0], carrier[5:0], last, i[15:0],
                           q[15:0]}, in the order in which they must leave the block
=========================  ===============================================================

Event types:

====  ==============================================================================
Type  Action
====  ==============================================================================
1     APB write of data to addr, started at the edge, expected PSLVERR 0
2     APB write of data to addr, started at the edge, expected PSLVERR 1
3     APB read of addr, started at the edge, expected (prdata AND mask) = data and
      PSLVERR 0
====  ==============================================================================

An event's edge is the edge at which the testbench starts the APB transfer. The
model takes a CTRL write to act at that edge plus 8, and the generator places
every CTRL write at an edge whose distance from the cuts of the beams it changes
is large enough that the APB latency of 7 to 11 pclk cycles cannot move
it across a cut. The configuration writes must finish before edge 256 x R0; the
testbench fails the run if they do not.

Cases
-----

``model/gen_cases.py`` writes the six case files from fixed seeds, and
``model/test_model.py`` fails when a committed file differs from what the
generator writes. After you change the model or a case, run
``python3 model/gen_cases.py`` and commit the files together with the
generator. The generator runs every case through the schedule model, which
decides the PSLVERR of each write and the expected bits of each read. It stops
with an error when an event contradicts what the case intends or when its
outcome depends on APB latency.

Every case loads the coefficients and the map of all four beams as its
configuration (1,024 writes). R0 = 82 leaves 20 edges, about 13 pclk cycles,
for each write and two rounds more. Beam b's prototype filter is a
windowed-sinc lowpass (Blackman window, 320 taps) with a passband 1 + 0.1b bins
wide, scaled to a peak of 2,047. The filters differ from beam to beam so that a
fault in the beam part of a coefficient address changes the output. Tap 5, in
bits 23:12 of the COEF2 words, is not used with five taps and is written as 0.
Samples are uniform random 8-bit values unless the case says otherwise. Every
case ends by disabling all beams away from the cuts, keeps the samples flowing
for at least two more rounds so that the last windows still hold 32 samples,
and drains for 768 edges. Its last STATUS read, three rounds after the last disable cut,
expects no beam running and no rate error.

=========  ====  =====  =====  ====  =====  =====  ============================
Case       R0    N      Nc     Ne    Nb     Flags  Design-review findings
=========  ====  =====  =====  ====  =====  =====  ============================
workload   82    7168   1024   5     3840   1      R1, R2, R4, R5, R7, A2
tone       82    5888   1024   3     2816   0      R1
burst      82    5376   1024   7     1188   1      R2, R5, R7, A2
enable     82    4864   1024   13    1664   1      R4
disable    82    9472   1024   27    5256   1      R6, A4
rate       82    4864   1024   13    0      0      R2, R8
=========  ====  =====  =====  ====  =====  =====  ============================

Event timing
^^^^^^^^^^^^

An access is taken to be performed somewhere within the first 24 edges after
its event edge, and the model accepts only events whose outcome does not depend
on where:

- Events are at least 32 edges apart.
- A CTRL write changes no beam that has a cut within 24 edges after its start.
  A write that leaves a beam's bit as it was may fall anywhere.
- A STATUS read checks only bits that cannot change during its 24 edges. A
  running bit is checked as 1 from two edges after the beam's first live cut
  until the cut that takes its disable, and as 0 before the first live cut or
  from three rounds after the disable cut. A rate-error bit is checked when no
  flag of that beam is set within 4 edges of those 24.
- A coefficient or map write expects PSLVERR 1 (type 2) when the beam's enable
  bit or running bit is 1 throughout, and PSLVERR 0 (type 1) when both are 0
  throughout.

workload
^^^^^^^^

All four beams run at full rate, one sample every two edges in the beam order
0, 1, 2, 3, 0 and so on. Every bin is active. The carriers of each beam are 1 to
16 bins wide, one of them runs from bin 63 into bin 0, and every bin has its own
random phase increment. The CTRL write at edge 24 enables all beams, so beams 1
to 3 are live from their cuts in the first round and beam 0 from the second.
The disable at edge 6424 leaves 15 emitted frames for each beam (f = 10 to 24).
Because a frame's newest sample moves 32 places in the 320-sample ring from one
frame to the next, any 10 successive frames cover every position. Two STATUS
reads during the run expect all beams running and no rate error. You compare
every bin with the model, and this run prints ``FIGURE frame_cycles``.

tone
^^^^

Beam b receives a complex tone at the centre of bin T[b], so sample i of the
beam is (round(100 cos φ), round(100 sin φ)) with φ = 2π (T[b] + 1/2) i / 64,
where i counts the beam's samples from the start of the stream. The input is the
full-rate round robin of the workload, every bin is active as a carrier of its
own (carrier tag equal to the bin's place in frequency order) and every phase
increment is 0. Each beam delivers 11 frames (f = 10 to 20). The table gives
the model's tone bin in the last frame (f = 20) and the largest magnitude of any
other bin over all frames of the beam.

======  ======  ==========================  ===================
Beam    T[b]    Tone bin at f = 20          Largest other bin
======  ======  ==========================  ===================
0       5       (−1, 6383)                  15 in bin 31
1       40      (−5370, −2225)              23 in bin 39
2       63      (−3767, 3766)               61 in bin 0
3       17      (4544, 1882)                123 in bin 16
======  ======  ==========================  ===================

The flag is 0 and the file carries the model's bins for reference only. You
judge the run without the model. With P = I² + Q² of bin T[b] in a frame of
beam b, the run passes when every frame of every beam meets these rules:

- P lies between 4,000² and 8,000².
- Every other bin of the frame has I² + Q² below P / 1024 (magnitude below
  1/32 of the tone's).
- From the previous frame of the same beam, the tone bin moves by
  (ΔI)² + (ΔQ)² below P / 4096 (less than 1/64 of its magnitude, about one
  degree).
- Each beam delivers at least 9 frames.

A reversed frame or a missing (−1)^t tap sign puts the tone into other bins,
and a missing (−j)^f step turns its phase by a quarter turn a frame. In the
model, I and Q of the tone bin change by at most 3 LSB from one frame to the
next.

burst
^^^^^

Each beam's 32 samples of a round arrive at full rate in one block of 64 edges,
in the beam order 1, 2, 3, 0 from edge 32 of the round. Every block is centred
on its own beam's cut, so each beam has a sample exactly at its cut edge, which
meets the FIR's read of branch 63 in slot cycle 0. The maps put carriers of 1
and 16 bins at both band edges:

======  ===========================================================
Beam    Carriers, in frequency order
======  ===========================================================
0       32, 63, 0 to 15, 16 to 31
1       none (no bin leaves)
2       32 to 47, 56 to 63 with 0 to 7, 30, 31
3       every bin: 32 to 39, 40 to 55, 56 to 63 with 0 to 7, 8 to 23,
        24 to 30, 31
======  ===========================================================

Some inactive bins have the last bit set, which must not advance the carrier
tag: bins 33, 40, 47 and 62 of beam 0, bins 8, 20, 29, 48 and 55 of beam 2,
which lie between carriers, and bins 0, 31, 32 and 63 of beam 1. Each beam emits
9 frames (f = 10 to 18), and you compare every bin with the model.

Round 12 breaks the input contract on purpose. Beam 0's sample at its cut
(edge 3072) has its write deferred, and beam 1's first sample of the round
comes one edge later, at edge 3073. Beam 0's other samples of that block move
one edge on, to edges 3075 to 3103, so that no other two samples are closer
than two edges and every window still holds 32 samples. Beam 1's rate-error
flag is set and beam 0's is not. A STATUS read at edge 3168 expects the rate-error bits
0x2, a write of 0x20 at edge 3232 clears the flag, and a read in round 13
expects 0. Beam 0's frames 12 to 18 hold the deferred sample, and you compare
every bin of them with the model. Beam 1 has no active bin, so its frames,
which are not specified after the flag, deliver nothing.

enable
^^^^^^

The beams are enabled one by one by CTRL writes at different places relative
to their own cuts, with the full-rate round robin running from the start, so
the samples between each write and the next cut must be dropped and not
counted. Edges count from the stream start.

======  ===========  =======  ==========================  ==============  ===================
Beam    CTRL write   Acts at  Place                       First live cut  First emitted frame
======  ===========  =======  ==========================  ==============  ===================
2       32 (0x4)     40       88 edges before its cut     128             2688
1       72 (0x6)     80       16 edges after its cut      320             2880
0       216 (0x7)    224      32 edges before its cut     256             2816
3       248 (0xF)    256      64 edges after its cut      448             3008
======  ===========  =======  ==========================  ==============  ===================

The first emitted frame of every beam is its frame 10, and a frame 9 that
leaves the block shows up as extra bins. STATUS reads at edges 136, 344 and 480
expect the running bits 0x4, 0x7 and 0xF, because running follows the first
live cut and not the enable bit. A map write of beam 3 at edge 280, while its
enable bit is 1 and it is not yet running, expects PSLVERR. CTRL is written
again with 0xF at edges 1592 and 1784 so that it acts exactly at cuts of beams
1 and 0. These writes must change nothing.

disable
^^^^^^^

Each beam's 32 samples of a round arrive at full rate in one block of 64 edges
that ends at its own cut, in the beam order 1, 2, 3, 0 from edge 0 of the
round, and the CTRL write at edge 24 enables all beams. While beam 2 is
disabled, its block is not accepted, so nothing is written in beam 1's slot,
and beam 3's first sample of each block arrives in the cycle in which the FIR
reads the history word of beam 1's last sample. The writer has no write held
then and must store the sample. Two sequences follow:

- Beam 1 is disabled at edge 3176 and enabled again at edge 3272, both between
  its cuts at 3136 and 3392. A map write of beam 1 in between expects PSLVERR,
  and a STATUS read expects running 1. No cut sees the disable, so beam 1's
  frames carry on without a new fill.
- Beam 2 is disabled at edge 3496, 40 edges after its cut at 3456, while that
  frame is still in the pipeline. A map write (bin 50) and a coefficient write
  of beam 2 follow at once and expect PSLVERR, and a STATUS read expects its
  running bit 1. The cut at 3712 takes the disable. At edge 4500 a STATUS read
  expects running 0xB. Twelve map writes then make bins 8 to 19 two new
  carriers of 6 bins with new increments, and one coefficient write changes
  taps 2 and 3 of branch 10. All of them expect PSLVERR 0. Beam 2 is enabled
  again at edge 5032.

Bins 8 to 19 of beam 2 were inactive before, so their stored phase was never
written. The model gives the new carriers a phase of 0 in frame 0 of the new
enable and 10 increments in its first emitted frame (f = 10). Bin 50 keeps its
old map entry, so a failed write that had landed shows up in the bins. You
compare every bin with the model.

Beam 3 drives the rotator into saturation. Its filter is a boxcar, with every
coefficient at 2,047 in place of the windowed sinc, and its input is a
full-scale tone (amplitude 127) at the centre of bin 21 with a start phase of
3/8 turn. The tone bin leaves the FFT with a magnitude of about 40,660 at 45
degrees from the axes, so its I and Q (about 28,750) stay inside 16 bits and
nothing wraps. The increment of bin 21 is 1/8 turn (0x2000), which turns the
bin onto an axis in every other frame, where the rotated I or Q must saturate
at 32,767 or −32,768. Bin 21 saturates in 12 of its 25 emitted frames and
reaches all four limits, and the generator fails when a limit is not reached.

rate
^^^^

The input is the burst pattern in the beam order 0, 1, 2, 3 from each beam's
own cut, changed in some rounds. The flag is 0 and the file carries no bins,
because the frames of a beam after a rate error are not specified. The
STATUS reads check the running and rate-error bits (mask 0xFF).

======  ==================================  ==================  ===================
Round   Input                               Flags set           STATUS checks
======  ==================================  ==================  ===================
5, 7    beam order 0, 1, 3, 2               beam 3              0x8 in round 9
11      beam order 3, 2, 1, 0               beams 2 and 3       0xC in round 13
15      beam 0's last sample moved from     beam 1              0x2 in round 15
        edge 62 to edge 63 of the round
======  ==================================  ==================  ===================

Every round keeps 32 samples of each beam. Beam 2 is not flagged in rounds 5
and 7, nor beams 0 and 1 in round 11, because their blocks stay inside their
own windows. In round 15 beam 1's first sample at edge 64 follows beam 0's
sample at edge 63. The counts stay at 32, so only the rule on consecutive edges
flags beam 1. After each check a STATUS write clears the flags (data 0xFF,
0xF0 and 0x20, whose running bits must be ignored) and a read expects 0 again.

ECO revisions
-------------

Each ECO revision is verified with its own patched testbench, model and case
files in ``build/eco1/src``, ``build/eco2/src`` and ``build/eco3/src`` (see
*ECO sources* in the specification), by ``make eco-bench`` and
``make eco-mutants``. The run reads its case files from the copy through
``+cases=FOLDER``, which ``eco/eco.mk`` adds to every run of the copy's
``design.json``. Every case file is generated again with the revision's model,
so every compared bin carries the revision's scaling, and from ECO 2 on every
STATUS read of every case also checks bits 11:8. In ECO 3 the truncation
select stays 0 in every case but ``trunc``, and the ECO 3 model writes the
other case files of ECO 2 byte for byte, which ``make eco-model-test`` checks.

The revisions keep twelve runs. ``sd_bus`` and ``scan_flush`` become one run,
``sd_bus_scan``, which runs the two in turn, and the freed run is the
``scale`` case:

===============  ======  ==========================================================
Run              ECO     Change against the base runs
===============  ======  ==========================================================
``scale``        1, 2    new case, every bin against the model and, in ECO 2, the
                         saturation flags of every beam (see `scale`_)
``sd_bus_scan``  1, 2    ``sd_bus``, then ``scan_flush``, in one run
``core_reset``   2       beam 2 takes a full-scale tone at the centre of bin 9
                         through a boxcar prototype (every coefficient 2,047),
                         which saturates every emitted frame. Bin 9 is inactive
                         in beam 2's map, so the flag comes from a bin that
                         never leaves the block. Its flag is read as
                         set, then 0 after the 160 ns reset with the bridge idle.
                         After the enable that follows the resets, STATUS reads
                         0x005 nine rounds on, while only fill frames have passed,
                         and 0x405 once frames leave. A core reset under traffic
                         follows, with a STATUS read set up in the first pclk
                         cycle after the release, which reads 0 or gets PSLVERR,
                         and the next read gives 0.
``apb_reset``    2       beam 2 saturates as above next to beam 0 and is then
                         disabled. Its flag stays set, and presetn under traffic
                         is followed by a STATUS read in the first cycle after
                         the release, which still reads 0x401. A write of 0x400
                         clears the flag, and three rounds later it is still 0
                         while beam 2's frames, no longer live, saturate in the
                         FFT.
===============  ======  ==========================================================

The tone of these two runs is a function of the edge number, with its phase
taken from the beam's cuts, so the tone bin leaves the FFT on an axis at about
40,660 in every frame of every enable.

ECO 3 also keeps twelve runs. ``tone`` and ``rate``, the two cases that are
judged without the model, become one run, ``tone_rate``, which runs them in
turn with both resets asserted between them, and the freed run is the
``trunc`` case. The register and reset runs write the truncation select
(CTRL bit 8) where they write CTRL:

===============  ==========================================================
Run              Change against the ECO 2 runs
===============  ==========================================================
``tone_rate``    ``tone``, then ``rate``, in one run
``trunc``        new case, every bin against the model with either select
                 and across changes of the select (see `trunc`_)
``registers``    a CTRL write of 0xFFFF_FFF0 reads back 0x100 under the
                 full mask, 0xFFFF_FEF0 and 0x0E00 read back 0, and bit 8
                 written alone stays through a STATUS write of all ones
``core_reset``   CTRL is written with bit 8 set before the 160 ns reset
                 with the bridge idle and reads 0 after it. The writes in
                 flight, the write inside a reset and the accesses after
                 the release carry bit 8, and CTRL reads 0 or the written
                 value after them.
``apb_reset``    the write that disables beam 2 sets bit 8. CTRL reads
                 0x101 after presetn under traffic, after every presetn
                 trial and after every presetn with the bridge idle.
``reset_both``   the CTRL words of the sweep and of the release orders
                 carry bit 8, which every core reset clears and presetn
                 alone keeps
===============  ==========================================================

In ``core_reset`` and ``apb_reset`` bit 8 is set while beams run, which is
outside what firmware does. Their bins are judged against the map only, so
the mixed frames change nothing that they check. In ``tone_rate``,
``+case=PATH`` takes the place of both cases.

A STATUS read checks a saturation bit only where the model fixes it. A
saturating emitted frame sets its flag somewhere from its cut to three rounds
after it, and a clear acts within 24 edges of its event. The bit is fixed at 1
when one such window lies wholly between the last clear and the read, and at 0
when no window reaches the last clear or the read. A clear may meet
saturations: the model then takes the bit from the windows that follow the
clear.

scale
^^^^^

Every bin of every beam is active, carriers are random as in the workload, and
bin c's increment is (2c + 1) x 2^14, which cancels the rotator's step of
each frame. Every bin therefore leaves the block with its ECO 1 scaled value X
unchanged, −32,768 included, and you compare every bin with the model.

======  ==============================  =============================================
Beam    Input and filter                What it covers
======  ==============================  =============================================
0       random samples, windowed-sinc   most of the ties (remainder 8) from odd
        filter of the workload          and even quotients, 338 and 358 over the
                                        case, and no saturation
1       full-scale tone at the centre   bin 21 at an exact value in each of frames
        of bin 21, tuned boxcar         10 to 39, near +2^19 and −2^19 on I and Q
                                        in turn, saturating only in frames 12, 13
                                        and 31
2       the same at bin 40              frames 10 to 39, saturating only in frames
                                        25 and 26
3       full-scale tone at the centre   saturation in every emitted frame, a
        of bin 9, boxcar 2,047          disable, and a second enable whose fill
                                        frames saturate
======  ==============================  =============================================

The tone of beams 1 and 2 sets every sample whose index since the enable is a
multiple of 32 on its own. Those samples feed only branches 31 and 63, whose
taps are all 128, and the FFT passes elements 0 and 32 to every bin without a
rounding step, so the sample at index 32(f − 1) moves the dominant part of the
tone bin in frame f by exactly one unit a unit. The generator sets each frame
to a value from these lists, in turn, on the side on which the tone bin lies in
that frame. The other part of the bin stays within a few units of 0, so each
frame saturates I alone or Q alone:

=========  =====================================  ======================================
Side       Inside                                 Beyond (saturates)
=========  =====================================  ======================================
positive   524,264 and 524,279                    524,280, 524,287 and 524,296
negative   −524,280, −524,288 and −524,296         −524,297, −524,304 and −524,312
=========  =====================================  ======================================

The prototype of beams 1 and 2 is a boxcar at 1,703 with branch 15 at 1,689
(beam 1) or 1,690 (beam 2), which puts the tone bin within a few units of
2^19 before the tuning samples move it. The generator stops when a frame
misses its value or a tuning sample leaves 8 bits.

Beam 3's first enable writes exactly 640 samples, and its second starts 768
samples after the first. The tone repeats every 128 samples, so the ring holds
the same tone at the second enable, and all ten fill frames saturate. The
generator computes the fill frames and the frames cut while beam 3 is
disabled from the ring as the history SRAMs hold it, and stops unless every one
of them saturates.

STATUS accesses, at edges counted from the stream start, with the expected
bits 11:8 in ECO 2 (running and rate-error bits are checked in both
revisions):

=====  =================  ======  ==================================================
Edge   Access             11:8    Purpose
=====  =================  ======  ==================================================
2600   read               0x0     before the first saturating emitted frame
3300   write 0xF00        --      clear that meets saturations of beams 1 and 3
4320   read               0xA     the new events of beams 1 and 3 were kept
4448   write 0x200        --      clear of beam 1 alone
5860   read               0x8     beam 3 disabled at its cut at 5312
5900   write 0x800        --      clear of beam 3
6112   read               0x0     beam 3's frames, not live, saturate but set nothing
6400   read               0x0     the same, one round later
7600   read               0x4     beam 2 saturated in frames 25 and 26
8800   read               0x6     beam 1 in frame 31, beam 3's fill frames set nothing
8864   write 0x600        --      clear of beams 1 and 2
10200  read               0x8     beam 3's emitted frames after the second enable
11296  read               0x8     after the disable of every beam, with running 0
11360  write 0xFF0        --      clear of every flag and rate error
11424  read               0x0     all clear
=====  =================  ======  ==================================================

trunc
^^^^^

Every bin of every beam is active, and each bin's increment cancels the
rotator's step, as in `scale`_, so every bin leaves with its scaled value and
the two scalings show directly. Beams 0 to 2 take random samples through the
windowed-sinc filters. Beam 3 takes a full-scale tone at the centre of bin 9
through a boxcar prototype, with a start phase that puts the bin on an axis in
every frame. Rounded, it saturates in each of its 21 emitted frames, and
truncated, it wraps.

A bin in this case may carry two expected values. Its word then has bit 62
set and is followed by a second word {4'b0, change[3:0], edge[23:0], i[15:0],
q[15:0]}, which holds the bin's value with the new select of change number
``change`` and the edge, counted from the stream start, at which its element is
loaded into the FFT output registers. Nb counts words. The model writes this
form for every element loaded from the event edge of a CTRL write that
changes the select to 24 edges after it, where the two values differ. The bin
must equal one of them. For each change, every element that kept the old
value must have been loaded before every element that took the new one, and
the run prints where the switch fell.

CTRL and STATUS accesses, at edges counted from the stream start:

=====  ==================  ========  ==================================================
Edge   Access              Expected  Purpose
=====  ==================  ========  ==================================================
24     CTRL write 0x10F    --        enable with truncation, select change 0, every
                                     beam idle
608    CTRL read           0x10F     bit 8 read back, bits 11:9 and 7:4 at 0
3680   STATUS read         0x0       beam 3 wraps and sets no flag
3864   CTRL write 0x100    --        disable, select kept
4896   STATUS read         0x0       every beam stopped, no flag
4928   CTRL write 0x000    --        rounding, select change 1, every beam idle
4960   CTRL read           0x000     bit 8 cleared
5144   CTRL write 0x00F    --        enable with rounding
8800   STATUS read         0x8       beam 3 saturates
9000   CTRL write 0x10F    --        truncation while every beam runs, select change
                                     2, which meets elements 18 to 42 of beam 3's
                                     frame cut at 8896, the tone bin among them
9056   CTRL read           0x10F     bit 8 read back
9752   STATUS write 0x800  --        clear of beam 3 after its mixed frame has left
9824   STATUS read         0x0       truncated frames set nothing
10336  STATUS read         0x0       the same, after five truncated frames of beam 3
10568  CTRL write 0x00F    --        rounding while every beam runs, select change 3,
                                     which meets elements 50 to 63 of beam 3's frame
                                     cut at 10432 and elements 0 to 10 of beam 0's
                                     frame cut at 10496
11616  STATUS read         0x8       beam 3 saturates again
11800  CTRL write 0x000    --        disable
12832  STATUS read         0x8       every beam stopped, the flag kept
=====  ==================  ========  ==================================================

A CTRL read gives bits 11:0 and a STATUS read bits 11:8. The STATUS reads also
check the running and rate-error bits. A frame that a change meets may or may
not set its flag, so the model fixes no flag read that such a frame could
reach.

Of the 5,376 bins, 2,823 are truncated and 2,503 rounded, and 50 are loaded
while a change may be performed. 34 of those carry two values (14 for change
2, all of beam 3, and 20 for change 3, of beams 3 and 0), and for the other 16
the two scalings agree. ``Schedule.test_select_case_against_base_and_eco2`` in
``model/test_model.py`` runs the base and ECO 2 models on the same stimulus
and checks that every truncated bin equals the base revision's and every
rounded bin ECO 2's. In the RTL, change 2 switched before the first of its
elements that tell the scalings apart (edge 9006), and change 3 between the
elements loaded at edges 10572 and 10573.

Unit checks
^^^^^^^^^^^

The bench may not reach inside the design, so checks of single modules run in
``model/test_model.py`` of each copy, as part of ``make eco-model-test``.
Each builds a small Verilator bench in a temporary folder.

=================  ====  =============================================================
Test               ECO   Checks
=================  ====  =============================================================
``ScaleRtl``       1-3   ``tb/pfb_fft_scale_tb.sv`` drives all 2^22 values of
                         ``in_value`` and compares ``out_value`` (and, from ECO 2 on,
                         ``saturated``) with the rule of the specification, the ties
                         −8, −24, 8 and 24 and the rows of its table first. Its digest
                         over every input must equal the model's. In ECO 3 it does
                         so for each value of ``trunc``, and with ``trunc`` at 1 the
                         output must be ``in_value[19:4]`` with ``saturated`` at 0.
``RegfileFlags``   2, 3  ``tb/pfb_regfile_flags_tb.sv`` drives ``pfb_regfile`` at its
                         ports: set only, terms without valid or emit, clear only, a
                         set and a clear at the performing edge from 0 and from 1, the
                         clear of one beam with the set of another, a write of 0, a
                         read at the setting edge (old value, then 1 on the next
                         read), the presetn copy (flags kept) and the core reset
                         (flags 0). In ECO 3 it also writes and reads CTRL: bit 8
                         read back with bits 11:9 and 7:4 at 0, a register that
                         loads ``trunc`` at the performing edge takes the old value
                         and one at the next edge the new one, the presetn copy
                         keeps the select and the core reset clears it.
``FftSelect``      3     ``tb/pfb_fft_select_tb.sv`` runs three ``pfb_fft`` on the
                         same full-scale random elements: one always rounding, one
                         always truncating, and one whose select the bench flips at
                         four edges by a nonblocking assignment, as the CTRL
                         register changes. Every output of the third must equal that
                         of the instance whose select was in effect before the edge
                         that loaded it. Of its 899 outputs, 626 tell the scalings
                         apart.
=================  ====  =============================================================

``python3 model/test_model.py --inject scale`` rounds ties up in a copy of
``pfb_fft_scale`` and ``--inject clear_wins`` lets a clear win in a copy of
``pfb_regfile``. Both were run, and each fails its test at the first tie
(y = 8 gives 1) and at the first set that meets a clear. In ECO 3,
``--inject select`` lets truncation saturate (``ScaleRtl`` fails at
y = 524,288), ``--inject select_reset`` leaves ``trunc`` out of the core reset
(``RegfileFlags`` fails at the CTRL read after the reset), and
``--inject select_late`` registers the select once more in ``pfb_fft``
(``FftSelect`` fails at the first switch). All three were run and fail.

Results
^^^^^^^

The bench runs are ``signoff run signoff/salp_pfb_ecoN.toml --only
lock,design,bench``, as ``make eco-bench`` makes them, and the mutant runs add
``mutants``, as ``make eco-mutants`` does.

=====================================  ==========================================
Run                                    Result
=====================================  ==========================================
``make eco-model-test``                every copy: the model tests pass, the
                                       case files equal the generator's output,
                                       ``ScaleRtl`` passes in every copy,
                                       ``RegfileFlags`` in ECO 2 and ECO 3 and
                                       ``FftSelect`` in ECO 3
ECO 1 bench                            PASS, twelve runs, 6.7 s of simulation
ECO 2 bench                            PASS, twelve runs, 6.6 s of simulation
ECO 3 bench                            PASS, twelve runs, 2.7 s of simulation
                                       (ECO 2 gives 2.2 s on the same machine)
ECO 1 mutants                          PASS, 29 of 30 caught over all modules and
                                       19 of 20 in control logic, 4 replaced as
                                       equivalent
ECO 2 mutants                          PASS, 29 of 30 and 19 of 20
ECO 2 mutants, ``--seed 2``            PASS, 30 of 30 and 16 of 20
ECO 3 mutants                          PASS, 29 of 30 and 19 of 20, 4 replaced
                                       as equivalent
ECO 3 mutants, ``--seed 2``            PASS, 30 of 30 and 16 of 20
ECO 3 coverage                         PASS, lines 99.8% (1,073 of 1,075),
                                       branches 99.8% (562 of 563)
ECO 1 bench, base ``pfb_fft_scale``    ``scale`` and ``workload`` fail at their
                                       first bin
=====================================  ==========================================

The two survivors of both revisions are those of the base revision (see
`Mutants`_). The four of the second draw are in base logic: the inverted
``write_emit`` of ``pfb_reorder``, ``ack_synced`` stuck at 1 in the abort term
of ``pfb_apb_bridge``, the reset of ``reading`` in ``pfb_fir``, and the load
condition of ``newer_tag`` in ``pfb_fft`` stuck at 1, which loads the tag in
every cycle and still holds the previous frame's tag at each frame start. The draw puts one mutant into ``pfb_fft_scale`` and none into the
flag logic, so these faults of ECO 2 were also tried once by hand, each in a
copy of the revision's RTL with the runs named:

==============================================  ===============================
Fault                                           Result
==============================================  ===============================
set term without the emit tag                   ``scale`` fails at the read
                                                during beam 3's fill frames,
                                                ``apb_reset`` at the read after
                                                the disable
flags cleared by the presetn copy               ``apb_reset`` fails
flags without the core reset                    ``core_reset`` fails
event taken from I alone                        ``scale`` fails at the read
                                                after the first Q saturation
a clear wins over a set in the same cycle       every run passes (see below)
==============================================  ===============================

The clear that meets a new saturation is not forced into the same cycle in
the bench, because the ports give no reference for the cycle in which a
frame's element leaves the FFT. A version of the register file in which a clear
wins over a set in the same cycle passes every bench run, and only
``RegfileFlags`` catches it.

The ECO 3 draws put one mutant into ``pfb_fft_scale`` (an input bit of the
sum, caught) and none into the select, so these faults of ECO 3 were tried
once by hand, each in a copy of the revision's RTL with all twelve runs:

==============================================  ===============================
Fault                                           Result
==============================================  ===============================
select without the core reset                   ``core_reset`` and
                                                ``reset_both`` fail
select cleared by the presetn copy              ``apb_reset`` and
                                                ``reset_both`` fail
select on ``u_scale_i`` alone                   ``trunc`` fails at its first
                                                bin
truncation still saturates                      ``trunc`` fails at beam 3's
                                                tone bin
truncation still rounds                         ``trunc`` fails at its first
                                                bin
select read back in bit 9, or as 0              ``trunc``, ``core_reset``,
                                                ``apb_reset``, ``reset_both``
                                                and ``registers`` fail
select loaded from write data bit 9             the same five runs fail
select registered once more in ``pfb_fft``      every run passes (see below)
==============================================  ===============================

A select that acts one edge late still switches inside the 24 edges in which
the case allows either scaling, so the bench cannot see it. ``FftSelect``
catches it at its first switch, and ``RegfileFlags`` fixes the edge at which
the register changes.

Coverage
--------

``signoff run signoff/salp_pfb.toml --only coverage`` builds the RTL with line
and branch coverage and runs all twelve runs. The run of 23 December 2026 gave
the figures below, against a bar of 90% for each.

========  ======================  =====================
Measure   All points              Reachable points
========  ======================  =====================
Lines     89.1% (1,064 of 1,194)  100% (1,064 of 1,064)
Branches  81.2% (558 of 687)      100% (557 of 557)
========  ======================  =====================

Two groups of points cannot be reached from the ports, and the second column
leaves them out with a ``[[coverage.exclude]]`` entry each:

- Entries 64 to 127 of ``pfb_twiddle_rom`` (128 lines and 128 case items).
  Every instance drives an index below 64, because the pre-rotation ties bit 6
  to 0 and FFT stage s shifts an element of 5 − s bits left by s + 1.
- The ``if (read_end)`` arm of the scan in ``pfb_reorder``, with its implicit
  else. From the first cut until the next core reset, frames reach the reorder
  buffer every 64 cycles without a gap, so step 63 of a scan always meets the
  next frame start, which takes priority.

The rotator's saturation on I and Q is reached only by beam 3 of the disable
case.

Mutants
-------

The mutants below survive every run because they change nothing that the
specification fixes at the ports:

- With ``apb_penable`` taken as 1 in the refusal term of ``pfb_apb_bridge``, an
  access that meets the core-reset flag is refused when its setup phase is
  sampled instead of in its access phase. The registered ``apb_pready`` still
  arrives in the access phase, with no wait state instead of one, and after a
  core reset the refusals reach one setup cycle further, still within the five
  cycles that the specification allows. The specification fixes neither the
  wait states of a refused access nor the exact cycle.
- An inverted ``write_emit`` register in ``pfb_reorder`` toggles in every cycle
  between frame starts and is read inverted, so ``read_emit`` takes the loaded
  value at the next frame start 64 cycles later, and the value from before the
  first frame start after a reset is taken only while ``read_valid`` is 0.
