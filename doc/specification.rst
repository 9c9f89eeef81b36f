Tabuaeran-FDE specification
===========================

Tabuaeran-FDE is one of eight equalizer slices of the 60 GHz backhaul
baseband. Each slice takes every eighth block pair (512 symbols on each of two
polarizations, delivered as 512 frequency bins), applies a per-bin 2x2 MMSE
matrix, and then runs two steps of interference cancellation, stronger stream
first. Each step remodulates one stream's hard decisions, subtracts their
contribution from the other stream's spectrum and slices that stream again.

The block is flat, in the ASAP7 PDK, with one top module ``fde``, about
50,000 standard cells and 13 SRAM macros, clocked at 1.125 GHz. The sign-off
level is ``fde`` with the modes ``func`` and ``shift``.

The bit-exact arithmetic is in :doc:`arithmetic`, and everything seen at the
ports and registers in :doc:`interface`. This note covers the architecture,
the schedule, clocking, the floorplan and the budgets.

The RTL was frozen at commit 16b27e8, and the outline was derived from that
netlist. A review of the sequencer (design review, S1) then gave a reason to
replace its booking rule (commit 9418fe4), and the first placement of that
netlist gave a reason to register two of its control paths (commit dadaffc,
placed setup slack from -247 ps to -17 ps). The RTL was frozen again at
dadaffc, with the outline unchanged. One change followed, in commit 7c53a55:
the review of the deadline rule (design review, D1) showed that a packet's
last P0W can run after its C2, so ``coef_ready`` now waits until every
spectrum buffer is free instead of until every C2 has read the store. The
status crossing was then repaired in commits b63b453 and 09ffc10 (design
review, C1 to C3), and every layout is built from the RTL of commit 09ffc10.
Layout figures in this note name the run that made them, and those of the
layouts now built are in the README's table of targets and in
runs/signoff.csv.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the production revision's functional change is a patch
applied to a copy (production ECO).

Throughput
----------

A slice must take one block pair every 2,048 cycles. Eight slices then carry
8 x 1.125 GHz / 2,048 = 4.39 M pairs/s, against the 3.44 M pairs/s that two
polarizations at 1.76 Gsym/s need (1.76 G / 512), so about 22% of a slice's
time is spare for packet boundaries (570 cycles a pair at the spine's rate of
one pair per 2,618 cycles a slice).

Processing
----------

For bin k, with the received spectrum Y(k) = (Y0, Y1) and the spectrum S(k)
of remodulated decisions, each job produces one stream's spectrum, which the
inverse transform turns into 512 time-domain soft symbols. s is the stronger
stream and w the weaker one.

.. list-table::
   :header-rows: 1

   * - job
     - stream out
     - per-bin computation
     - complex products
   * - P0S
     - stronger, pass 0
     - Ms0 Y0 + Ms1 Y1
     - 2
   * - P0W
     - weaker, pass 0
     - Mw0 Y0 + Mw1 Y1
     - 2
   * - C1
     - weaker, step 1
     - Gw0 Y0 + Gw1 Y1 - Xw S(stronger from P0S)
     - 3
   * - C2
     - stronger, step 2
     - Gs0 Y0 + Gs1 Y1 - Xs S(weaker from C1)
     - 3

G is the single-stream MMSE filter that applies once the other stream is
cancelled, and X is G times the other stream's channel column. C1 and C2 are
the released results. P0W is computed because pass 0 transforms both
streams, and its error energy tells software how much cancellation gains.

The stronger stream, the two modulations and the packet's pair count travel
in band, in bin 0's coefficient word, so they change exactly at a packet
boundary and the datapath takes no setting from APB.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - macros
     - function
   * - spectrum buffer
     - ``fde_spec_buf``
     - 3 x fakeram_256x128
     - accepts bins, keeps three block pairs, reads bins in bit-reversed order
   * - coefficient store
     - ``fde_coef_store``
     - 2 x fakeram7_256x256
     - loads 512 words a packet over two beats each, reads one word a cycle
   * - multiply array
     - ``fde_mul_array``
     - none
     - three pipelined 16x12 complex multipliers and the adder tree
   * - inverse transform
     - ``fde_xform`` (INVERSE = 1)
     - 1 x fakeregfile_128x64, 2 x fakeregfile_64x64
     - radix-2^2 single-path delay feedback, decimation in time, bit-reversed in
   * - forward transform
     - ``fde_xform`` (INVERSE = 0)
     - the same set
     - decimation in frequency, natural in, bit-reversed out
   * - slicer and decision store
     - ``fde_slicer``, ``fde_dec_store``
     - 2 x fakeram7_256x32
     - slices, measures error energy, keeps decisions, drives the soft-symbol port
   * - remodulator
     - ``fde_remod``
     - none
     - maps decisions to constellation points for the forward transform
   * - pass sequencer
     - ``fde_seq``
     - none
     - books transform jobs, owns buffer lifetimes and the load handshake
   * - registers
     - ``fde_regs``
     - none
     - APB4 slave in ``pclk``, crossings to and from ``clk``

Radix-2^2 leaves three general twiddle multipliers per transform (W512, W128,
W32) and one constant W8 stage, against six general ones for plain radix 2.
The three longest delay lines of each transform (256, 128 and 64 samples) are
in the 1R1W macros. The 256-sample line packs two 32-bit samples into each
64-bit word of the 128x64, the 128-sample line does the same in a 64x64, and
the 64-sample line keeps one sample a word. The lines of 32 samples and less
are flip-flops. Macros, clock gates and synchronizers sit behind the wrappers
``fde_sram_1rw``, ``fde_sram_1r1w``, ``fde_clock_gate``, ``fde_sync`` and
``fde_reset_sync``.

The transforms run free, one sample a cycle, and each stage follows a
first-sample flag that travels with the data, so jobs may follow each other
with any gap.

Because the inverse transform takes bins in bit-reversed order and the
forward transform emits them in that order, S(k) flows from the forward
transform through the multiply array into the inverse transform without a
reorder buffer. Y and the coefficients are read at bit-reversed addresses.
Decisions leave the slicer and enter the remodulator in natural order.

Sizing parameter
~~~~~~~~~~~~~~~~

The number of streaming transforms is the parameter that moves area most. The
slice uses two. With one transform, its six jobs a pair fill it every cycle, each hop
between dependent jobs takes 1,024 cycles or more, C2 starts at least 4,096
cycles after P0S and the latency limit of 4,600 cycles breaks, and eight slices
at 3,072 cycles a pair carry only 2.93 M pairs/s.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
     - access
   * - spectrum buffer
     - fakeram_256x128
     - 3
     - one block pair each, word w holds bins 2w and 2w+1 (96 of 128 bits)
     - a write every other cycle from the port, a read every cycle
   * - coefficient store
     - fakeram7_256x256
     - 2
     - bins 0 to 255 and 256 to 511
     - a write after two beats, a read every cycle
   * - delay lines
     - fakeregfile_128x64, fakeregfile_64x64
     - 2 and 4
     - see units
     - a read and a write every cycle or every other cycle
   * - decision store
     - fakeram7_256x32
     - 2
     - one role each (stronger from P0S, weaker from C1), eight decisions a
       word, one 64-word frame a pair in a ring of four
     - a write every eight cycles, a read every eight cycles

The three spectrum buffers form a ring. A buffer is written by one pair and
freed once that pair's P0W and C2 jobs have both read their last bin. The
coefficient store is written only while no pair of the previous packet will
read it again.

Schedule
--------

The inverse transform is the busy unit, with four 512-cycle jobs a pair
(P0S, P0W, C1, C2), so 2,048 cycles a pair is full load. The forward transform
runs the two remodulation jobs, each a fixed offset (LEAD) ahead of its
cancellation job. D is the time from the start of a job on the inverse
transform to the earliest start of the job that cancels its decisions: the
inverse transform's latency, the slicer, the eight cycles that fill a decision
word, the store's write and read, the remodulator and LEAD.
In the RTL, LEAD is 540 cycles and D is 1,095:

.. list-table::
   :header-rows: 1

   * - part of D
     - cycles
   * - job start to the multiplier operands (bin read)
     - 4
   * - multiply array
     - 3
   * - inverse transform, first sample in to first sample out
     - 538
   * - slicer to the decision store's write port
     - 4
   * - the other seven decisions of the first word
     - 7
   * - write into the macro
     - 1
   * - less the forward job's start to its first decision read
     - -2
   * - READY, job start to the earliest forward job that reads its decisions
     - 555
   * - LEAD: remodulator 5, forward transform 538, operand register 1, less
       the bin read 4
     - 540
   * - D
     - 1,095

The decision store's macros have one port. The slicer writes a word every
eight cycles and the forward job reads one every eight cycles, at a phase set
by the two jobs' starts. Where they meet on one bank the read goes first, and
the write waits one cycle in a holding register. The next write is seven
cycles behind, and a read of the word being held comes eight cycles later, so
one entry is enough. At the least spacing D the first word is written before
the forward job reads it, which the decision store's frame check asserts in
every bench run.

Soft symbols must leave in
pair order, so the cancellation jobs run C1(0), C2(0), C1(1), C2(1) and so on,
while P0S and P0W of a later pair may run before an earlier pair's C2.

The sequencer keeps one plan of the inverse transform, in start order, and
places each job at its end. It never holds a beat to fit its plan:
``spec_ready`` is held only for reset, a packet boundary, a full buffer ring
(these at a pair's first beat) and pacing (at its last beat), so a pair's
latency counts from the first offer of its last bin, or from the edge that
pacing allows.

- Pass-0 jobs go as early as possible. The next pass-0 job is P0S of the
  oldest pair whose last beat is in, else P0W of the oldest pair whose P0S is
  placed. It is decided 32 cycles before it starts, at the end of the plan
  or, while the transform idles, at once.
- Cancellation jobs go by deadline. The next cancellation job is a candidate
  once the job whose decisions it uses is placed (P0S for C1, C1 for C2).
  With E the end of the plan and R the start of that job plus D, its start
  is s = max(E, R), and it is committed at s - LEAD, which is when its forward
  job starts, also while the transform is still busy. If it is put off at
  that cycle and no pass-0 job takes the slot at E by E - 32, the transform
  idles, and from then on s = max(R, now + LEAD).
- A cancellation job is put off while a pass-0 job is ready, or while the P0S
  of a pair whose first beat is in would overlap it, as long as its latest
  start still follows that pass-0 job with 40 cycles to spare. The latest
  start of C2(n) is 3,441 cycles (4,600 less 1,059 to the last symbol and a
  margin of 100) after the edge from which pair n's latency counts, and that
  of C1(n) is D earlier.
- A pass-0 job is not decided where it would push the next candidate
  cancellation job past its latest start. A P0S is therefore never refused
  for its own C1, which is no candidate before the P0S is placed.
- ``spec_ready`` paces the input so that a pair's last beat is accepted no
  sooner than 2,048 cycles after the previous pair's last beat. A burst is
  therefore back-pressured instead of queued, and its latency counts from
  acceptance.

Because LEAD less the 32-cycle pass-0 lead is shorter than a job, no pass-0
job fits ahead of a committed cancellation job, and the plan has a single end.
At most two jobs are placed and not yet started: a pass-0 job and the
cancellation job after it, or two cancellation jobs back to back.

The prediction of an arriving P0S takes the pair's remaining beats at one a
cycle, and not before pacing allows the last one. A source that spreads its
beats therefore makes a cancellation job wait longer than needed, which the
latest start bounds.

At full load the rule settles into the frame P0S(n), P0W(n), C2(n-1), C1(n).
With beats on consecutive cycles it keeps that frame up to about 2,340 cycles
a pair (4,316 cycles of latency at 2,200), moves to P0S(n), C2(n-1), P0W(n),
C1(n) with idle cycles above that, and at long spacings runs C1 and C2 each D
after the job before (3,282 cycles for a lone pair).

Latency from a pair's last bin at full load:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - edge that takes the last beat to P0S start
     - 33
   * - P0S start to C1 start (P0W and C2 of the pair before between)
     - 1,536
   * - C1 start to C2 start (P0S and P0W of the next pair between)
     - 1,536
   * - C2 start through the inverse transform, slicer and output register
     - 1,059
   * - total
     - 4,164 of 4,600

The model's job-level search (``model/schedule.py``) of this rule over
periodic sources from 2,048 to 5,000 cycles a pair at 128 phases, an idle
slice at every phase, late pairs and random delay at the spine's rate,
bursts, random sequences and packet boundaries gave a worst latency of 4,460
cycles, and no beat held except by pacing, a boundary or a full ring
(runs/schedule_deadline.rst). Two earlier rules failed. A work-conserving
rule that booked each job 48 cycles ahead reached 4,800 cycles for a single
late pair. A grid of 512-cycle slots met the limit only from acceptance,
because it held a last beat up to 411 cycles to fit the grid (5,202 cycles
from the offer in the same search).

Packet boundaries
~~~~~~~~~~~~~~~~~

A packet is marked by its coefficient load, and its pair count (bin 0, bits
251:244) says how many of the following pairs use it. After a load the slice
accepts exactly that many pairs and then no further pair until the next load
completes. ``coef_ready`` rises once every pair of the count has been
accepted and has read its coefficients for the last time (its P0W and C2 have
both read bin 511). The count keeps a pair that waits upstream with the coefficients of its
own packet, whatever the order in which the estimator offers loads and
spectra.

A boundary costs a slice the last pair's C2, the load of 1,024 beats and the
next pair's bins. Counted as the spacing beyond 2,048 cycles between the last
beats on either side of the boundary, with sources that offer at once, it is
2,224 cycles at an idle slice and 2,665 at full load (bench run ``packets``).
The spine's rate leaves 570 spare cycles a pair. Eight slices therefore keep up
only with packets of at least five pairs a slice (40 block pairs), and the
integration notes state that minimum.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 0.8888 ns (1.125 GHz)
     - port ``clk``
   * - ``pclk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - port ``pclk``
   * - both, in shift mode
     - 10 ns (100 MHz)
     - the same ports

The modes are ``func`` and ``shift``, with constraints in
``constraints/func.sdc`` and ``constraints/shift.sdc``. The shift mode holds
``scan_en`` and ``test_mode`` at 1 by case analysis. Its port budgets are 40%
of the shift period each way, because the requirements give none.

``rst_n`` resets the ``clk`` domain and ``preset_n`` the ``pclk`` domain. Each
is synchronized in its own domain (asserted at once, released on the clock),
and every other register resets synchronously, because the kit's scan flop has
no asynchronous reset. ``spec_ready``, ``coef_ready``, ``soft_valid`` and
``apb_ready`` are each ANDed after their output register with the
synchronizer output, so no port accepts or offers a transfer from the moment
its reset is asserted.

Only two things cross between the clocks: the status snapshot from ``clk``
to ``pclk`` and the counter clear from ``pclk`` to ``clk``. Both use a
four-phase handshake through ``fde_sync``, whose request and acknowledge reset
low with their own domain, and data is taken only on a rising request. The
``clk`` side's holding register is not reset, and no reset term enters its
load enable, because the reset falls between edges and would reach its 320
flops at different times. The reset can also reach the request and the drain
count at different edges, and the counters it snapshots then stand half reset
for one edge. An unreset copy of the request therefore holds the load off at
the edge after a request that the reset cut, which the ``pclk`` side may
still load, and from the second edge in reset the drain count holds it off.
The register takes a whole word or none, and a word that the ``pclk`` side
can load is never half reset. After a
``clk`` reset the request stays low and the holding register unchanged for 33
``clk`` cycles after the release (more than twice the 2 pclk + 3 clk cycles
that a request caught by the ``pclk`` synchronizer needs to load), and then
until the acknowledge is low, so the ``pclk`` side never loads a cleared or
mixed word. The wait is needed because the acknowledge of the cut transfer may
not have risen yet at the release.

A ``pclk`` reset alone leaves the ``clk`` side's request as it was, and while
the acknowledge is held low the ``clk`` side raises one more request and keeps
it. The ``pclk`` side therefore arms its load only once it has seen the request
low through its synchronizer after two edges of refill since the release. A
request still high from before the release is acknowledged without a load,
the ``clk`` side then takes a fresh word, and the first snapshot arrives about
50 ns after the release. In the clear crossing the same case under ``rst_n``
alone repeats a clear on counters that the reset has zeroed, which the
interface allows.

Scan is full. Every flop is a scan flop except the four reset synchronizer
stages. There are 16 chains: 15 balanced chains in ``clk`` and one short chain
in ``pclk``, stitched by location after the first global placement, none
ending on a synchronizer's first stage. Clock gates (``fde_clock_gate``, the
kit's ICGx1 with its test enable on ``scan_en``) sit on each transform, the
third multiplier, the coefficient write path and the register banks.

Clock tree
~~~~~~~~~~

Each clock gets one buffered tree from its port. ``clk`` has about 11,800
sinks (flops and clock gates) and ``pclk`` about 360. The tree is planned for
these targets at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - insertion delay, ``clk``
     - about 300 ps
     - nine levels of LVT buffers over a 283 um core
   * - skew at the flops, the tree's own
     - 25 ps
     - sign-off allows 30 ps at the port registers
   * - clock slew at the flops
     - 45 ps
     - sign-off allows 60 ps at the typical corner
   * - SRAM clock pins
     - within 40 ps after the flops beside them
     - a late SRAM clock eases the 50 ps of hold at its inputs

The tree is built from LVT buffers (BUFx4f to BUFx12f, BUFx24 at the root),
with clusters of up to 24 sinks within 30 um. Clock nets are routed on M4 to
M7, and the tree is built against the resistance of M4 and M5 rather than the
platform's estimate, which is nearly three times higher.

The SRAM clock pins (19 on 13 macros, since each 1R1W macro has a read and a
write clock) are taken off their nets before the tree is built. Otherwise the
tree builder gives the macros a tree of their own, clocked well ahead of the
flops. After the build, each pin gets a buffer of its own beside it, of the
same cell and on the same net as the leaf buffer nearest to it, so the SRAM
is clocked one leaf stage down like the flops around it. Its own wire and pin
load put it 10 to 35 ps behind them.

The clock gates sit high in the tree, about 200 ps ahead of the last flop,
which leaves their enables that much less time. The SDC is read again once
the tree stands, because the port budgets count from the mean arrival at the
flops. Setup and hold are then repaired at both corners with 10 ps of margin,
with ``scan_en`` free so that the shift paths into the scan inputs are padded
too, and hold once more under the shift constraints, in which ``scan_in[15]``
belongs to ``pclk`` and the reset inputs keep their removal checks.

Planned size
------------

The size target is the requirements' estimate of about 50,000 standard cells.
The first synthesis counted 58,385 cells, and the frozen netlist has 58,712
(12,144 of them registers), so the planned size is now about 59,000 cells. A
second synthesis that kept the modules apart gave the counts by unit (run
record First placement of the full RTL, section Synthesis):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - forward and inverse transforms
     - about 21,000 each
   * - multiply array
     - 5,800
   * - registers and crossings
     - 2,300
   * - slicer
     - 2,200
   * - coefficient store
     - 2,100
   * - top level
     - 1,750
   * - pass sequencer
     - 1,100
   * - spectrum buffer
     - 1,000
   * - decision store
     - 580
   * - remodulator
     - 230

The excess lies in the two radix-2^2 transforms, which take about 42,000
cells. Their short delay lines (32 samples and less, kept in flops) hold
1,824 flops in each transform, 3,648 in all, which is nearly a third of the
slice's flops. No logic was added or removed to move the count.

The sign-off limit of 100,000 cells is a ceiling, set at twice the
requirements' estimate because synthesis settings alone move the count by
about half. It is not a planned size.

Floorplan
---------

The block is a 2:1 rectangle, long side south, at 54% utilization of the
core, with signal routing on M2 to M7. ``flow/outline.tcl`` derives the
outline from the synthesized netlist. The standard cells at the size of their
scan twins, the macros and an estimate of the taps (one at each end of a row
and one every 25 um) fill 54% of the core. The core height is rounded up to
whole rows of 0.27 um, and the die (the core plus a 1.35 um margin on each
side) is twice as wide as it is high. The frozen netlist gives 9,191 um2 of
cells at scan size and 12,000 um2 of macros, so a core of 282.96 x 140.13 um
and a die of 285.66 x 142.83 um (40,801 um2). This is a little smaller than
the plan's 300 x 150 um, because the cells' area came out below its estimate
although their count came out above it. The outline is frozen with the RTL.

- All 13 macros stand along the north edge, so the south band stays open for
  logic and pins. Macro pins are on one vertical edge, so macros are placed in
  facing pairs (R0 beside MY) across vertical channels that carry their
  buses south.
- From west to east: register and APB logic under no macro at the west end,
  the three spectrum buffers, the two coefficient stores facing one channel,
  the forward transform's three delay macros, the inverse transform's three
  delay macros, and the two decision-store macros at the east end above the
  slicer.
- The multiply array sits under the coefficient stores, the inverse
  transform's butterflies under their own macros, and the forward transform's
  butterflies between the decision store and the multiply array, so the data
  ring (multiply array, inverse transform, slicer, decision store,
  remodulator, forward transform, multiply array) runs east and back without
  crossing the die.
- All pins are on the south edge, in the spine's order west to east: APB,
  spectra, coefficients, clock and scan, soft symbols. Bits ascend west to
  east, I before Q. The input registers of the spectra and coefficient ports
  sit at their pins.

Macro area is 12,000 um2 (3 x 1,404, 2 x 2,793, 2 x 281, 4 x 234 and 2 x 351).

Utilization
~~~~~~~~~~~

Utilization is the floorplan's: the frozen netlist's cells at their scan size
(each flop counted as the scan flop it becomes), the taps and the macros, over
the core area. That is the figure that sized the outline. The netlist of the
first freeze gave 53.83% on the outline (the core height rounded up to whole
rows, and 5,239 taps placed against an estimate of 6,912, since the macros
cover part of the rows). The outline was then frozen at 519 rows, and the
sequencer change after the freeze added about 140 um2 of cells at scan size,
so the netlist of the second freeze gives 54.24% on the same outline. The
cell report holds the figure to 54% at the requirement's precision (within
0.5 points) and the core to exactly 519 rows, so that any other outline fails
(one row fewer gives 54.62%).

Placement repair, the clock tree and hold repair add cells to the layout, so
its own utilization (every instance but fill and decaps over the core) is
higher: 57.6% after placement and 58.7% on the last routed layout. That
growth is reported beside the floorplan figure and is not a miss.

Power grid
~~~~~~~~~~

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M7 and
M8 whose M8 straps are the block's supply pins. Static IR drop must stay
within 2% per rail, 14 mV at the typical corner's 0.7 V. The block is one
level of the chip's grid, so the chip's own drop comes on top, and chip
integration shares the total out between the levels.

The grid is sized for sign-off's workload at the typical corner, 128 mW a
rail (183 mA). The macros draw 90 mW of it, their Liberty power plus the
requirements' figures for IR analysis (6 mW per 256x256, 4 mW per 256x128,
2 mW per 1R1W macro and 1 mW per 256x32). The standard cells draw 38 mW, about
2 uA/um2 over the 28,000 um2 outside the macros.

The chip feeds the block where its M9 straps cross the block's M8 straps. The
grid assumes M9 straps every 10.8 um, VDD and VSS in turn, so that each rail is fed every
21.6 um along each of its M8 straps. Chip integration must keep at least that
density. These crossings are the sources in ``signoff/fde.toml`` and in the
flow's own drop analysis.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch a rail (um)
     - ohm/um
     - span fed from both ends (um)
     - drop at 2 uA/um2 (mV)
   * - M1 and M2 rails
     - 0.018
     - 0.54
     - 28 (both)
     - 5.4
     - 0.11
   * - M5
     - 0.12
     - 5.4 (1.08 over macros)
     - 3.9
     - 5.4
     - 0.15
   * - M6
     - 0.288
     - 5.4
     - 1.3
     - 5.4
     - 0.05
   * - M7
     - 0.544
     - 5.4
     - 0.74
     - 10.8
     - 0.12
   * - M8
     - 1.6
     - 10.8
     - 0.25
     - 21.6
     - 0.31

A strap with a load of q per um, fed at both ends a span L apart, drops
q r L^2 / 8 in its middle. Summed over the layers, with the via stacks, the
logic costs about 1 mV, so the macros set the grid.

- A 1R1W 64x64 macro draws up to 7.6 mW (11 mA) on 8.36 x 28 um, more than
  twenty times the logic's density, through M4 bars across its width. The
  core's M5 straps cross such a macro only once or twice a rail. With the
  first grid the worst drop was 26 mV (3.7%) at ``u_ixform.u_line128``.
- The macro grid therefore has M5 straps of its own every 1.08 um over each
  macro, joined to every M4 bar and to the core's M6 straps. Sign-off then
  read 7.1 mV (1.0%) on each rail at 128.5 mW.
- M7 and M8 are at twice the pitch of a first trial (10.8 and 21.6 um), which
  read 9.3% at the flow's default activity (261 mW at the slow corner) and
  7.0% after the change. M7 straps take 22% of its tracks, and global routing
  used 9% of the rest.

M8 straps of 1.6 um stand 1 um apart, as the LEF's spacing table asks for at
that width. The default via arrays between M6, M7 and M8 break the cut
spacing of V6 and V7, so those cuts are spread to 78 nm.

Timing budget
-------------

At the slow corner a stage has 888.8 ps, less 25 ps of uncertainty and 5%
derate, so about 740 ps of logic and wire after the clock-to-output. An SRAM
read takes 218 ps in its typical-only view, which sign-off derates by 10%, so
every macro output goes straight into a flop. Each complex multiplier has
three stages and each butterfly two. Figures that rest on the fakeram views
are estimates.

Port budgets: spectra 356 ps in, coefficients 400 ps in (the estimator sits
farther down the spine), soft symbols and other outputs 356 ps, APB 2.5 ns
each way, all counted from the mean clock arrival at the registers.

Revisions
---------

The slice ships twice. The engineering samples tape out from the base
layout. The production stepping adopts tighter hold and transition figures
after engineering-silicon correlation, and its layout is the base's re-closed
by an ECO (``eco/``) with the clock tree, macros, pins and power grid frozen,
cells added, resized or given another threshold, and at most 3% of the
placed cells moved.

.. list-table::
   :header-rows: 1

   * - target
     - base
     - production
   * - hold uncertainty, checked at SS and FF in both modes
     - 5 ps
     - 10 ps
   * - max transition, clock nets included
     - 100 ps
     - 75 ps
   * - setup at SS (1.125 GHz, 5% OCV, 25 ps uncertainty)
     - met
     - met
   * - port budgets, SLVT share, hold-buffer area, IR drop, signal layers,
       outline, pins
     - as above
     - as above

Because the production revision cannot change the clock tree, the base's tree
plan aims every clock pin at 75 ps, and the base's hold repair keeps 10 ps of
margin over its own 5 ps of uncertainty.

The production stepping also takes a functional change that the engineering
samples do not: ``CLEAR`` sets the four error energies to zero, and ``ID``
reads 0x46444532 (:doc:`interface`, Revisions). Since the stepping has not
taped out, the change is taken as a late change is taken, as a second ECO on
the routed database of the timing ECO. The RTL and testbench changes are
patches in ``eco/`` that the build applies to copies, so the frozen RTL and
both ECOs' scripts rebuild every database of the first release unchanged. The
energies need no new function: their reset pins move to the counters' clear
term, which the netlist already holds in both polarities. The word-0 decode of
``ID`` is new logic of five cells next to the read-data registers. The same
freeze and the same production figures hold, and the moved share is counted
against the production layout of the first release.

Speed grade
-----------

A third layout, the 1.25 GHz speed grade, carries the production revision's
function at a 0.8 ns ``clk`` in the same outline and pins, so that it drops
into the same slot of the chip. Its registers are the production revision's,
``ID`` included, so software cannot tell it apart. Its cells and wiring are
its own, so it has its own GDS, netlist, parasitics and timing views. The
engineering samples and the production revision are unchanged by it.

.. list-table::
   :header-rows: 1

   * - figure
     - production revision
     - speed grade
   * - ``clk`` period (SS, 5% OCV, 25 ps setup uncertainty)
     - 888.8 ps
     - 800 ps
   * - ``pclk``, scan shift
     - 5 ns, 10 ns
     - 5 ns, 10 ns
   * - hold uncertainty, max transition (clock nets included)
     - 10 ps, 75 ps
     - 10 ps, 75 ps
   * - spectra in and out, soft symbols, other ``clk`` ports
     - 356 ps
     - 320 ps
   * - coefficients in
     - 400 ps
     - 360 ps
   * - APB, each way
     - 2.5 ns
     - 2.5 ns

The port budgets keep the share of the spine cycle that the block has at
1.125 GHz: 40% for spectra, soft symbols and the other ``clk`` ports, and
45% for the coefficients, whose estimator sits farther down the spine. At the
slow corner a stage has 800 ps less 25 ps of uncertainty and 5% derate, so
about 660 ps of logic and wire after the clock-to-output. An SRAM read still
fits, since every macro output goes straight into a flop.

Timed under these constraints, the base layout misses by 53 ps. Of its 200
worst endpoints, 195 lie in the twiddle multipliers, the multiply array's
complex multipliers, the W8 rotations and the butterflies, and the other five
in the slicer and the sequencer. No SRAM path and no port is among them (run
record "Speed grade at 0.8 ns: what limits it, and the plan"). The RTL
therefore stays as it is, and the grade is laid out anew from the patched RTL
with the base's flow and hooks. Only what the constraints drive changes:

- Synthesis maps against 0.8 ns, with about the same cell count.
- The floorplan, macro row, channels, pins and power grid are the base's, so
  the outline and pins come out as released. Sign-off's frozen check compares
  them with the base layout that ``make`` rebuilds from the frozen scripts
  (``make grade-frozen`` on the placed layouts).
- Placement, the clock tree and repair run against 0.8 ns and the production
  hold and transition figures, with the base's margins (10 ps of setup and
  hold margin, slew repair aimed at 60 ps).
- The share of SLVT cells may rise within the 35% limit, since repair takes
  SLVT where the arithmetic paths need it.

The grade has its own build folder (``build/grade``), its own flow variant and
sign-off configuration (``fde_1250``), and its own hand-off views.

Low-power stepping
------------------

The low-power stepping (``fde_lp``) is the production revision's function,
registers, ports, cycle behavior, outline and pins, laid out anew at the
production clock (888.8 ps) with the production constraints, for a workload
power of at most 110 mW against the production revision's 130.8 mW. The plan
(run record "Low-power stepping: plan before any RTL change") found that the
kit's SRAM models charge every clock edge at each clock pin, whatever the
enables: the 19 macro clock pins drew 50.6 mW, while the ports are used on a
third to a twentieth of the cycles.

What is gated, and why:

- Each macro port whose enable is not tied high gets an integrated clock gate
  of its own, enabled by that port's enable, with its test enable on
  ``scan_en`` as the existing gates have (``lp/power_rtl.patch``, in the two
  SRAM wrappers). That is 15 of the 19 pins: the three spectrum buffers, the
  two coefficient stores and the two decision stores (one port each, on the
  free clock before), and the read and write ports of the 256- and
  128-sample delay lines of both transforms (on their transform's gated
  clock, each port used every other cycle).
- The 64-sample lines read and write in every cycle that their transform
  runs, so a gate would save nothing; they stay on the transform's clock.
- No other register is gated: the flops on the free clock draw 2.8 mW in
  all, and the transforms' pipelines already stop with their gates.

Each gate's enable comes straight from a register (the memories'
``bank_enable``, the lines' ``phase``). An assertion in each wrapper, which
the locked bench runs, checks at every enabled cycle that the gated clock
gave that cycle's edge; with any one gate's enable cut short by a cycle the
bench fails on that gate's assertion (``make lp-gate-check-each``). With every new gate held open, the
stepping's RTL is proved equal to the production RTL through the netlists
that one synthesis script makes of each (``make lp-open-equivalence``).

In the clock tree each new gate takes the place of its macro's feed buffer
(Clock tree): it stands beside the branch buffer nearest the macro and drives
the wire up the channel to the pin buffers, so the macro pins stay as many
stages from the root as the registers, and within the 0 to 40 ps window
after them. The gates of one branch take their clock from a BUFx12f of their
own, one level up, since a gate's clock pin loads a net several times as much
as a buffer does (four on one branch buffer's input net reached 96.8 ps). Spare cells, 60 groups of twelve gates and flops with a tie cell
(720 cells and 60 tie cells, about 1.2% of the 59,956 synthesized cells), are laid in after
global placement for later metal-only changes.

Figures of the committed layout (run record "Low-power stepping: layout
attempts and power before and after", ``make signoff-lp``): 107.19 mW on the
workload, of which the macro clock pins 25.65 mW; setup +31.3 ps at SS, hold
+7.7 ps at FF; SLVT 12.2% of cells, hold buffers 3.3% of cell area; clock skew
at the registers 42.4 ps at SS against the limit of 44.4 ps; SRAM pins at 318.6 to
352.1 ps at SS against registers at 282.2 to 324.6 ps, within the window.

Metal revision
--------------

The metal revision (``fde_lp_metal``) is the low-power stepping with two
changes to the register slave, made after the stepping's base layers are
fixed, in metal alone:

- a write to a read-only register (``ID`` and 0x008 to 0x02C) is answered with
  ``apb_slverr``, as an access of 0x030 or above already is, so that the
  chip's interconnect reports a driver's stray write to software;
- ``ID`` reads 0x46444533, so that software can tell this revision from the
  production revision and the stepping.

The RTL and testbench changes are ``eco/lp_metal_rtl.patch`` and
``eco/lp_metal_tb.patch``, applied by make to a copy on top of the stepping's
sources. In the RTL the error's next state gains the term "write, and the
word is not ``CONTROL``". The bench's new checks are listed in
``tb/README.rst``.

The layout is the stepping's routed database, edited by a script
(``eco/metal.tcl``, ``make metal-eco``). No cell is added, removed, resized or
moved. The new logic is built from the stepping's spare cells, which are
disconnected from their tie cells and wired to the register slave's nets:

- Error: the response's next state R (that of ``ready_register``), the
  inverted write strobe and the address decode give
  R * W * not(word 1), where word 1 is a2 with a3 to a11 at 0. The old next
  state already holds every unmapped word, so the mapped words decide. Spares
  of the group nearest the error register make it and join it to the
  old next state through an OAI22 whose lower inputs take the old next state
  inverted.
- ``ID`` bit 0: the next state of a read data bit that reads 1 in the old ID
  is, at word 0, "read access, no reset"; at the status words one of a3, a4
  and a5 is 1, and at word 1 and the unmapped words it is 0. The new term is
  that next state * not(a3) * not(a4 + a5). Spares near the bit's register
  make it, and spare buffers carry the reference and the decode's nets to
  them.

Every new wire lies on M4 or below, so that the masks from V4 up, the base
layers and the fill stay as released, and a respin replaces only the masks
of M1 to M4 and V0 to V3. The script takes the nearest spare of each kind,
takes decode nets without wire above M4 where the decode has them (a net that
gains a pin is routed again whole), passes over nets with a driver of x1 or
below or over 50 ps before the change, and reaches a net farther than 20 um
through a spare buffer rather than load the decode's own driver. A wire from a
spare to a point farther than 30 um gets spare repeaters on the way, since
where the stepping's layout puts the decode far from the registers a single
spare BUFx2 left 271 ps of transition. The script
fails if a needed term cannot be found in the decode. Sign-off's ``frozen``
check compares the result with the stepping's released layout, and an own
proof (``make metal-scope``) shows that only the error register and ``ID`` bit
0 change their next state against the stepping's netlist.

Square derivative
-----------------

The square derivative (``fde_square``) carries the metal revision's RTL,
registers and ``ID`` (0x46444533) unchanged into a chip whose slices stand in
a column beside a spine that runs north to south. Each slot is square and
every bus arrives from its west side. The RTL and bench are the metal
revision's patched sources, synthesized anew, and the block is laid out anew
at 888.8 ps with the production constraints (``eco/func.sdc`` and
``eco/shift.sdc``) and the low-power stepping's settings, gates and spare
cells. The limits are the stepping's, with a die area of at most 40,801 um2
and 110 mW on the workload. ``make square-place`` and ``make square-final``
build it under ``build/square``, from ``square/config.mk`` and the hooks in
``square/``.

Outline
~~~~~~~

The netlist needs 9,324 um2 of cells at scan size and 12,000 um2 of macros.
A square core of 738 rows is 199.26 um a side, and with the 1.35 um margin
the die is 201.96 um a side, 40,788 um2. The outline script reads 54.2% with
its tap estimate and the cell report 54.1% with the placed taps. The
requirement's 54.0% would need 740 rows and 41,006 um2, over the area goal,
so 738 rows is the largest square within it (design review, Q2).

Macro rows
~~~~~~~~~~

The released north row does not fit (design review, Q1). Its 13 macros are
183.5 um wide without channels and need the released core's 282.6 um with
13.23 um channels. The macros therefore stand in two rows, each in the
released order and pairing, with the logic between them:

- The north row, hung from the core's north edge, holds the three spectrum
  buffers, the two coefficient stores and the two decision stores, which
  take the port data and give the slicer's decisions. Its 7 macros are
  133.4 um wide, with three 1.08 um gaps between backs.
- The south row, standing on the south edge at the east end, holds the six
  delay lines of the two transforms. They are 28 or 33.6 um high, so the
  row takes only the south-east corner and leaves 113.5 um of open logic to
  its west.

Macro pins lie on one vertical edge, so macros face each other across
channels that carry the buses into the logic between the rows, as in the
released row. Each macro's clock pin is at its top in R0, which in a hanging
row is the end farthest from the logic. In the first layout the coefficient
stores' pins trailed the registers by up to 60 ps for that reason (run record
"Square derivative: layout attempts"), so the north row stands flipped about
its horizontal axis (MX with pins west, R180 with pins east), with every clock
pin 0.3 um above the macro's lower edge. The south row stands upright, whose
clock pins are at the top, next to the logic.

The remaining 62.6 um of the north row go to three pair channels and the west
space, each sized to the wires that leave it. The positions are lower-left
corners on the die, from ``make square-final``.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - x, y (um)
     - pin edge faces
   * - spectrum buffer 0
     - MX
     - 17.54, 116.57
     - west space, 16.19 um to the core edge
   * - spectrum buffer 1
     - R180
     - 35.31, 116.57
     - spectrum channel, 14.04 um (534 signal pins)
   * - spectrum buffer 2
     - MX
     - 66.07, 116.57
     - spectrum channel
   * - coefficient store 0
     - R180
     - 83.87, 116.57
     - coefficient channel, 22.68 um (1,046 signal pins)
   * - coefficient store 1
     - MX
     - 139.80, 116.57
     - coefficient channel
   * - decision store 0
     - R180
     - 174.14, 158.57
     - decision channel, 9.72 um (150 signal pins)
   * - decision store 1
     - MX
     - 192.22, 158.57
     - decision channel
   * - forward line, 256 samples
     - R0
     - 114.79, 1.39
     - the open logic west of it
   * - forward line, 128 samples
     - MY
     - 124.22, 1.39
     - channel of 10.82 um
   * - forward line, 64 samples
     - R0
     - 143.40, 1.39
     - same channel
   * - inverse line, 256 samples
     - MY
     - 152.82, 1.39
     - channel of 10.83 um
   * - inverse line, 128 samples
     - R0
     - 172.01, 1.39
     - same channel
   * - inverse line, 64 samples
     - MY
     - 181.43, 1.39
     - a 10.82 um strip at the east edge

The channels are sized by the wires that leave them upright and then turn
into the logic at the mouth. A channel offers about 64 vertical tracks a
micron on M3, M5 and M7 before the grid's M5 straps, so the coefficient
pair's 1,046 wires need about 16 um at full use, and the released 13.23 um
was the least it routed through. It gets 22.68 um, since its tightest spot in
a first global route, at the mouth, stood at 106% (design review, Q6). The
spectrum pair's 534 wires get 14.04 um, and the decision pair's 150 wires
9.72 um, above the flow's minimum of 8 um. The west space keeps the rest
(16.19 um). It carries the first spectrum buffer's pins and the spectra's
input registers beside their pins. The south row's channels carry about 420
wires each over 28 to 33.6 um.

Each channel, over the full height of the taller macro of its pair, and the
east strip take a soft blockage, so that global placement leaves them to the
buses and repair may still use them. A band 10.8 um deep below each north
channel's mouth is also soft-blocked, and the gaps between backs take no
cells. The south row's first delay line faces west into the open logic. With
the released alternation that line faced east into its channel, and a global
route overflowed over the macro, where its read data crossed to registers
placed west of it (run record).

.. figure:: ../runs/placement_square.png
   :width: 60%

   The placed derivative (``make square-picture``), cell density over the
   core: the north row with its channels and west space, the delay lines in
   the south-east corner, the pins on the west edge.

The logic lies in the band between the rows (about 80 um high, the whole
width), in the west part below the north row, and in the channels' mouths.
The data ring (multiply array, inverse transform, slicer, decision store,
remodulator, forward transform) runs in the east half, between the
coefficient and decision stores above and the delay lines below, and the
register slave and port logic stay at the west edge.

Pins
~~~~

All 339 signal and clock pins stand on the west edge on M4, on the tracks
nearest an even spread over the core's height (0.576 or 0.624 um apart),
north to south, with bits ascending north to south, I before Q. The order
follows where each bus goes. The handshakes of the spectra and coefficients
reach the sequencer without a register, and their ready outputs pass the
reset gate (design review, Q3), so they close their groups next to the clock
and reset pins in the middle of the edge.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - y (um)
     - destination
   * - ``spec_data``, ``spec_valid``, ``spec_ready``
     - 50
     - 200.3 to 171.5
     - the spectrum buffers, the north-west macros
   * - ``coef_data``, ``coef_valid``, ``coef_ready``
     - 130
     - 170.9 to 95.1
     - the coefficient stores, north middle
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 36
     - 94.5 to 73.9
     - the clock root at the middle of the edge; the chains
   * - ``soft_valid``, ``soft_data``
     - 33
     - 73.4 to 54.5
     - the slicer
   * - ``pclk``, ``preset_n``, ``apb_*``
     - 90
     - 54.0 to 1.6
     - the register slave at the south-west

Port registers
~~~~~~~~~~~~~~

Global placement draws a data input's register toward the logic it feeds,
which put the coefficient registers up to 219 um from their pins and that
wire on the 400 ps port budget (design review, Q4). Before design repair,
``square/port_registers.tcl`` therefore sets each data input's register
(``spec_word``, ``coef_word``) and each soft output's register with its reset
gate and the inverters between them down beside its pin, in four columns a
few microns inside the west edge, after taking out the buffers and inverters
that placement had strung toward the old place. In the committed layout it
moved the cells of 190 ports (235 cells): every data input and 14 of the 33
soft outputs. The second coefficient stage then carries the long wire within
a whole period. The other 19 soft outputs stay where placement put them,
since their registers do not feed the pin alone.

Timing
~~~~~~

The long wires of the plan lie on register-to-register paths of a whole
period (888.8 ps less 25 ps and 5% derate). The port budgets bind the short
paths at the edge and the handshakes.

.. list-table::
   :header-rows: 1

   * - bus
     - longest wire
     - stages
   * - spectra to the spectrum buffers
     - pins to the spectrum channel, about 100 um
     - input register at the pin, then the write register at the macro
   * - coefficient words to the stores
     - pins to the coefficient channel, about 220 um
     - input register at the pin, a second stage, the write register
   * - decision store to the remodulator
     - decision channel to the forward lines, about 200 um
     - read data straight into a register, then the remodulator
   * - soft symbols to their pins
     - slicer to the west edge, about 180 um
     - output register at the pin, gated by the reset
   * - handshakes
     - pins to the sequencer and the reset gate, about 100 um
     - none inside the budget

The run record gives the worst slack of each group on sign-off's parasitics;
the handshakes are the tightest (``coef_valid`` +49.5 ps at SS).

Power grid
~~~~~~~~~~

The grid is the stepping's, rails on M1 and M2, straps on M5 and M6, a mesh
on M7 and M8 at the same pitches, and the macro grid's M5 straps every
1.08 um. The chip's M9 straps keep the released phase and pitch (every
10.8 um, VDD and VSS in turn), so each rail is fed every 21.6 um along each
M8 strap, at x = 2.43 + 21.6 n um for VDD and 13.23 + 21.6 n um for VSS. The
sources in ``signoff/fde_square.toml`` are these crossings. The last VSS feed
stands 14.6 um inside the east edge of the core. The macros near the east edge
are the decision stores (1 mW each) and the 64-sample inverse line, which
sits between a VSS and a VDD feed, as its twin does in the released layout.
The load per um2 is the stepping's, so the estimate was the stepping's drop
of about 1.1%, which sign-off confirms (run record).

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the west edge. The farthest sink, in the
north-east corner, is about 300 um of Manhattan distance from the pin,
against 335 um in the released outline, so the tree plan's 300 ps of
insertion and nine levels stand. The tree takes the stepping's macro-port
gates and the causes found in its clock report:

- The gates of each branch hang from one buffer (BUFx12f) on the input net of
  the branch buffer's driver, one level up, so that a branch net carries one
  buffer input in place of up to four gate clock pins, and the gated macro
  pins stay as many stages from the root as the registers.
- The tree is built against a clock-path transition limit of 60 ps, the
  finish step's own aim. In the stepping the builder aimed only at the
  register pins, and the finish step then sized one branch buffer up
  (BUFx4f to BUFx6f), which made its 113 registers 9 ps early (run record
  "Low-power stepping: clock skew and cell growth against production").
- After the build, a leaf buffer whose registers all arrive more than 12 ps
  before the latest register gets a buffer on its input, one at a time, as
  long as that does not make it the latest.
- A gated macro whose pins still fall after the 40 ps window takes its gate's
  clock from the feed's input net, one stage earlier, where that brings it
  nearer the window's middle (design review, Q5). With the north row flipped
  no macro needs it, and the early ones are padded as before.

The aim is a register skew of at most 25 ps at SS in the clock report, with
the SRAM pins within 0 to 40 ps after the registers.

Spare cells
~~~~~~~~~~~

Spare groups are the stepping's twelve gates and flops with a tie cell, on
an 8 by 8 grid over the square. The 8 grid points that fall on a macro and
find no free point within half a step along their row are left out, so 56
groups stand (672 spare cells and 56 tie cells, about 1.1% of the
synthesized cells), 16 of them in the north row's channels and west space.

Square derivative, revision B
-----------------------------

Revision B (``fde_square_b``) lays the square derivative out again to win
back the area and power that its first layout spent on buffers. The RTL,
bench, register map, ``ID`` (0x46444533) and synthesized netlist are the
square's, and so are the outline, pins and macro places, which sign-off's
``frozen`` check holds against the square's placed layout. The limits are the
square's, with two goals of its own: at most 107 mW on the workload and at
most 11,600 um2 of placed standard cells, spares included (first layout
109.28 mW and 12,340 um2). ``make square-b-place`` and ``make
square-b-final`` build it under ``build/square_b`` from ``square_b/config.mk``
and the hooks in ``square_b/``.

The plan below rests on the square's own reports. The trial placements,
global routes and routed trials that decided between the levers are in the
run record "Square derivative, revision B", with the result.

Where the first layout's area and power went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cells by kind come from the square's final DEF, the power by kind from its
sign-off power report (``make square-power``).

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - um2
     - mW
   * - synthesized cells (flops 17.69 mW of these)
     - 57,111
     - 9,165.5
     - 26.55
   * - buffers of timing-driven global placement
     - 31,170
     - 2,047.7
     - 7.49
   * - slew repair buffers
     - 2,405
     - 363.5
     - 1.45
   * - repair after the tree
     - 1,772
     - 182.0
     - 0.37
   * - hold cells
     - 3,753
     - 313.3
     - 0.99
   * - tree, gates, spares, ties, ports
     - 2,186
     - 267.6
     - 6.36

The other 66.06 mW are the macros' pins and fixed figures, which no lever
here touches. The placement and slew buffers are a third of the layout's
cells and 8.94 mW, more than the whole clock tree.

Buffers by cause
~~~~~~~~~~~~~~~~

``scripts/buffer_causes.py`` follows each inserted buffer back to the first
driver that synthesis made and groups the buffers by that net. On the
square's final DEF:

.. list-table::
   :header-rows: 1

   * - the net's driver
     - nets
     - buffers
     - um2
   * - scan flop, SDFHx1
     - 5,227
     - 8,823
     - 690.4
   * - full adder, FAx1
     - 6,661
     - 12,133
     - 563.0
   * - input port (the scan enable, 2,138 of them)
     - 35
     - 2,247
     - 284.3
   * - inverter, INVx1 and INVx2
     - 3,251
     - 5,671
     - 424.7
   * - all other drivers
     - 2,020
     - 4,756
     - 454.5

By extent, 12,355 of the nets span less than 10 um and carry 19,732 buffers
(975.9 um2), and 14,370 nets with one to five sinks carry 25,085 (1,607 um2).
Nearly all serve data pins (28,996 buffers); the scan enable takes 2,138, the
macro inputs 1,206 and the scan data pins 1,091. No one unit stands out: the
forward transform's nets carry 5,556 and the coefficient store's 3,334, and
over half sit on nets whose ends synthesis named after no unit.

Design repair alone, run on the square's own global placement with its
placement buffers taken out and the flow's margins (``scripts/repair_alone.tcl``,
``make square-b-repair-alone``), inserts 8,489 buffers of 799.6 um2 against
the 33,575 of 2,416.9 um2 that the layout kept. Most of the placement's
buffers therefore answer intermediate placements and are never taken out:
the first trial repair of global placement, at an overflow of 0.3, reports

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1998.976 um^2 (+21.38%)

and its buffers stay. The short nets behind flops, adders and inverters are
the other cause. The scan flops are on the repair's list of cells it must not
use, so a flop whose x1 output misses the 60 ps repair target (75 ps less
20%) gets a buffer where one size up would have served, for a fifth of a
buffer's area (SDFHx2 is 0.0146 um2 larger than SDFHx1; BUFx2 is 0.0729 um2).
The full adder has no larger size.

Hold cells leave little (3,753 cells, 313.3 um2, 0.99 mW, hold at FF +7.0 ps
at sign-off), and the tree's 791 cells carry 6.28 mW, mostly the flops' clock
pins, whose internal power does not change with the clock's edge rate in the
library (0.51 to 0.50 fJ from 5 to 80 ps).

The spread between the square's attempts 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Attempt 3 (north row upright) read 107.77 mW and attempt 4 (north row
flipped, released) 109.28 mW on the same netlist. Attempt 3 was laid out again
from its settings and read 107.77 mW once more, so the figure repeats. By
kind the flipped row costs 0.65 mW of placement buffers, 0.50 mW of slew
buffers and 0.26 mW of switching on the macros' own output nets, and by unit
1.19 mW of the logic that synthesis named after no unit. In the flipped row
the coefficient stores' read data pins stand at the far end of their channel,
about 84 um from the logic, so their nets and the buffers on them are longer.
The spread is the floorplan's, not noise of the flow; trial layouts with one
floorplan and settings that barely change the cells moved by 0.1 to 0.3 mW.

Levers
~~~~~~

Each lever answers a line of the reports above. A saving scaled by area does
not rank them: 1.88 mW for 744 um2 of buffers from production to the
stepping is 2.5 mW per 1,000 um2, the square's own placement buffers draw
3.7 and its slew buffers 4.0, and the first routed trial saved 1.2. The
savings below are therefore the routed trials' (run record), against the
trial before each.

.. list-table::
   :header-rows: 1

   * - change
     - report that calls for it
     - measured on routed trials
   * - global placement keeps none of its trial buffers
       (``GPL_KEEP_OVERFLOW = 0``); design repair buffers the final placement
     - GPL-0107 at overflow 0.3; repair alone needs 799.6 um2 of 2,416.9
     - 553 um2 and 0.68 mW: the new placement needs 17,093 repair buffers,
       twice what the square's placement needs
   * - drivers sized before repair: an SDFHx1 (up to x3) or INVx1/x2 whose
       output misses the slew target takes the smallest larger size that
       meets it (``square_b/drivers.tcl``)
     - 8,823 buffers behind SDFHx1 and 5,671 behind inverters
     - 131 um2 and 0.51 mW (0.058 um2 for each flop buffer replaced)
   * - north row upright, with the channel step after the tree
     - attempts 3 and 4 above
     - 0.87 mW, and 81 um2 more in trial 10; flipped with the xp sizes, the
       tree step's setup repair adds 896 um2. Upright, the window was missed
       by 45.5 and 26.2 ps (final layouts 2 and 4) until the channel step took
       design repair's slew buffers off the coefficient stores' gated clocks
       (final layout 5: 277.5 um2 and 1.25 mW against final layout 3)
   * - repair and power recovery may size down to the smallest gates (xp
       sizes); the netlist stays the square's
     - the platform's list leaves synthesis and repair only x1 and larger
       gates, 9,165.5 um2 of synthesized cells
     - 420 um2 and 1.89 mW; it carries the power goal, which the other
       levers miss by 0.40 mW
   * - power recovery after the tree's repair, 20 ps of setup slack kept
     - setup +25.8 ps at sign-off
     - 14 to 23 um2; power within the trials' spread (-0.33 and +0.18 mW)

The platform bars the xp sizes to ease congestion. They are open to layout
alone, so the square's netlist keeps the outline's 54.1% floorplan
utilization; open to synthesis too, they shrank the netlist by 876 um2 and
left the frozen outline 51.9% full. Global routing judges their congestion
at every pass, sign-off their transitions, and the cell report the hold
cells that the HB delay cells now make.

Margins
~~~~~~~

Recovery stops where a further step would break one of these:

- at sign-off, setup at SS of at least +15 ps and hold at FF of at least
  +5 ps in both modes;
- at global routing, after the repair that follows the tree, hold at FF of at
  least +8 ps, since the square's sign-off read 3.1 ps below its global
  routing;
- the SRAM clock pins within 0 to 40 ps after the registers, and register
  skew no worse than the square's 29.2 ps (aim 25 ps);
- the square's 56 spare groups (about 1% of the cells), 16 chains, SLVT at
  most 35% of cells and hold cells at most 10% of cell area;
- the square's floorplan utilization, since the netlist is unchanged.

Result
~~~~~~

Final layout 2 (north row upright) met both goals, 105.39 mW and
11,401 um2, and passed sign-off, but the first coefficient store's clock pin
came out 45.5 ps past the SRAM window. Final layout 3 (flipped, as the
square) met the window and the power goal (106.57 mW) but not the area goal
(11,661.1 um2), since the tree step's setup repair inserted 896 um2 of
buffers for the far read data. Final layout 4, upright with the late-macro step
also trying every macro within 20 ps of the window's top, still missed the
window by 26.2 ps.

Final layout 2's clock path on its sign-off parasitics showed the cause:
design repair had taken the clock gate's output net, which climbs the
channel from the gate at its foot to the macro's clock buffer at its far
end, for a signal net and buffered it with three small cells (91 ps), after
the late-macro step had read its estimate. Final layout 5 keeps the north
row upright and adds a channel step after the tree: such cells come out,
the gate gets a clock buffer of its own and moves half way up the channel,
and both nets become clock nets under dont_touch. It meets both goals,
105.32 mW and 11,383.6 um2, with the SRAM clock pins at 294.0 to 323.8 ps
against registers at 290.8 to 309.8 ps (skew 19.0 ps), setup +21.0 ps at SS
and hold +9.5 ps at FF in both modes; its settings are the committed ones
(run record "Square derivative, revision B").

Verification
------------

The bit-exact reference model (``model/``) comes before the RTL and writes
stimulus and expected results for each test case into ``tests/cases/``. The
self-checking testbench (``tb/``) is written from this specification,
compares every soft symbol bit for bit, checks the port rules of
:doc:`interface`, and measures throughput and latency; its runs are listed in
``tb/README.rst``.
