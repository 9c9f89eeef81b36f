Interface
=========

This is what the block shows at its ports and registers. A testbench built
from this page and the arithmetic note can check every output.

Ports
-----

All ports except ``pclk``, ``preset_n`` and ``apb_*`` belong to ``clk``.
Pins stand on the south edge in this order, west to east, and the bits of a
bus ascend from west to east.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``apb_addr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB4 control
   * - ``apb_wdata``
     - in
     - 32
     - write data
   * - ``apb_strb``
     - in
     - 4
     - write strobes
   * - ``apb_prot``
     - in
     - 3
     - protection type, ignored
   * - ``apb_rdata``
     - out
     - 32
     - read data, zero outside a read's access phase
   * - ``apb_ready``
     - out
     - 1
     - transfer done
   * - ``apb_slverr``
     - out
     - 1
     - error on an unmapped address, and in the metal revision on a write
       to a read-only register
   * - ``spec_valid``
     - in
     - 1
     - spectrum beat offered
   * - ``spec_ready``
     - out
     - 1
     - spectrum beat accepted when both are high
   * - ``spec_data``
     - in
     - 48
     - Y0 I in 11:0, Y0 Q in 23:12, Y1 I in 35:24, Y1 Q in 47:36
   * - ``coef_valid``
     - in
     - 1
     - coefficient beat offered
   * - ``coef_ready``
     - out
     - 1
     - coefficient beat accepted when both are high
   * - ``coef_data``
     - in
     - 128
     - one half of a bin's 256-bit word
   * - ``clk``
     - in
     - 1
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - main reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 until the chains are stitched
   * - ``soft_valid``
     - out
     - 1
     - soft symbol on ``soft_data``
   * - ``soft_data``
     - out
     - 32
     - I in 15:0, Q in 31:16 (Q1.15); zero while ``soft_valid`` is low

Every ``clk`` input goes straight into a register at the pins, except that
``spec_valid`` and ``coef_valid`` also select the next value of their ready
register. APB inputs are decoded within their 2.5 ns budget. Every output
comes from a register, and ``spec_ready``, ``coef_ready``, ``soft_valid``,
``soft_data`` and ``apb_ready`` are then ANDed with the reset synchronizer of
their domain, so that they fall at once when the reset is asserted.

Spectra
-------

A beat is transferred at each rising edge of ``clk`` at which ``spec_valid``
and ``spec_ready`` are both high. A block pair is 512 beats, one per bin, in
bin order 0 to 511. The block places no other rule on the source: it may drop
``spec_valid`` at any time and offer the next beat later.

``spec_ready`` is low while any of these holds:

- ``rst_n`` is low, or the reset synchronizer has not yet released;
- no complete coefficient set is present (after ``rst_n``, until the first
  load completes);
- the pair count of the current packet has been accepted in full;
- all three spectrum buffers hold pairs that are still needed;
- pacing: the last beat of a pair is never accepted earlier than 2,048 cycles
  after the last beat of the previous pair. ``rst_n`` ends pacing, so the
  first pair after a reset is not paced.

The first of these reasons can hold at any beat. The next three hold a pair's
first beat only, and pacing holds its last beat only. Between the first beat
and the last, ``spec_ready`` is high. Apart from these cases ``spec_ready`` is
high, and a waiting beat is taken at the latest at the fourth rising edge after
the edge at which the last of them ends. The last beat is taken at the first
edge at which it is offered and pacing allows it. That edge is where the pair's latency counts from: the first edge at which
``spec_valid`` is high with the last beat as the next beat, or, for a pair that
pacing holds, the edge that accepts the last beat.

Coefficients
------------

A load is 1,024 beats, two for each bin in bin order: beat 2k carries bits
127:0 of bin k's word and beat 2k+1 bits 255:128. The word is laid out in
the arithmetic note. Bin 0 carries the packet settings (stronger stream,
modulations, pair count).

``coef_ready`` is high while a load can be taken: when no complete set is
present, or when every pair of the current packet's count has been accepted
and has read its coefficients for the last time (its P0W and C2 jobs have
both read bin 511, in either order). It falls after the edge that transfers the 1,024th beat. The set is then
complete, and the next packet's pairs are accepted. A load that is cut by
``rst_n`` is discarded, and the source starts again at beat 0 once
``coef_ready`` is high.

Requests that meet:

- A coefficient load and spectra never share the store. While a load is
  running, ``spec_ready`` is low, and pairs still in flight have finished
  reading their coefficients.
- Beats of a pair of the next packet wait until the load is complete. A
  packet's pair count bounds how many pairs use its coefficients, so a pair
  waiting upstream always gets the coefficients of its own packet, and a new
  load can't overwrite a set that a waiting pair still needs.

Soft symbols
------------

Each pair leaves as 1,024 symbols: the weaker stream's 512 from C1, then the
stronger stream's 512 from C2, each in symbol order and each on 512
consecutive cycles. Pairs leave in the order in which they were accepted.
Other jobs may run between the C1 and C2 outputs of one pair. There is no
back-pressure.

The last symbol of a pair is on the port within 4,600 cycles of the edge
from which its latency counts (see Spectra), counted as the number of rising
edges after that edge up to the one that samples the last symbol. The
sequencer never holds a beat to fit its own schedule, so this is also the
latency from the first cycle in which the last bin is offered, for every pair
that pacing does not hold.

Registers
---------

Accesses follow APB4. A transfer is a setup phase and an access phase with
``apb_sel`` high, and it takes effect when it completes (``apb_enable`` and
``apb_ready`` high). Whatever the other inputs show while ``apb_sel`` is low,
or in a setup phase, has no effect. Every access takes no wait state (``apb_ready`` is high
in the first cycle of the access phase) unless ``preset_n`` is asserted or was
released shortly before. Such an access completes at the fourth rising
``pclk`` edge after ``preset_n`` rises. ``rst_n`` does not stall APB
accesses.
``apb_slverr`` is high with ``apb_ready`` for an address of 0x030 or above.
Writes to read-only registers are ignored without an error, except in the
metal revision of the low-power stepping, where a write to any address but
``CONTROL`` is answered with ``apb_slverr`` high (see Revisions below).
``apb_slverr`` is meaningful only with ``apb_ready``: when ``preset_n`` is
asserted in an access phase, ``apb_ready`` falls at once and ``apb_slverr``
at the next ``pclk`` edge. ``apb_prot`` is not used.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x46444531 in the base revision, 0x46444532 in the production
       revision, the speed grade and the low-power stepping, 0x46444533 in
       the stepping's metal revision
   * - 0x004
     - ``CONTROL``
     - W
     - bit 0 ``CLEAR``: write 1 (with ``apb_strb[0]``) to clear the counters; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - see below
   * - 0x00C
     - ``PAIRS_IN``
     - RO
     - pairs whose last beat was accepted
   * - 0x010
     - ``PAIRS_OUT``
     - RO
     - pairs whose last soft symbol left
   * - 0x014
     - ``LOADS``
     - RO
     - complete coefficient loads
   * - 0x018
     - ``SATURATIONS``
     - RO
     - saturation events (arithmetic note)
   * - 0x01C
     - ``ERROR_P0S``
     - RO
     - error energy of the last P0S job
   * - 0x020
     - ``ERROR_P0W``
     - RO
     - error energy of the last P0W job
   * - 0x024
     - ``ERROR_C1``
     - RO
     - error energy of the last C1 job
   * - 0x028
     - ``ERROR_C2``
     - RO
     - error energy of the last C2 job
   * - 0x02C
     - ``LATENCY_MAX``
     - RO
     - largest pair latency in cycles, counted as for the port

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - ``COEF_VALID``: 0 from ``rst_n`` until the first load completes, then 1,
       also while a later load runs
   * - 1
     - ``IDLE``: no pair is in flight (from its first accepted beat to its
       last soft symbol)
   * - 2
     - stronger stream of the current set
   * - 3
     - 16-QAM flag of stream 0
   * - 4
     - 16-QAM flag of stream 1
   * - 15:8
     - pair count of the current set (0 stands for 256)
   * - 24:16
     - pairs of the current set whose last beat is still to be accepted (0 to
       256)

Bits 2 to 4, 15:8 and 24:16 take the new set's values at the edge that
transfers its 1,024th beat.

``PAIRS_IN`` and ``LOADS`` count at the first rising ``clk`` edge after the
edge that transfers the pair's last beat or the load's 1,024th beat.
``PAIRS_OUT`` counts at the edge that samples the pair's last soft symbol, and
``LATENCY_MAX`` updates one edge after that. ``SATURATIONS`` counts at
internal edges.

The counters wrap modulo 2^32. ``STATUS`` is not cleared by ``CLEAR``. The
error energies are cleared by it in every revision but the base (see
Revisions below). After ``rst_n`` the counters, error energies and
``LATENCY_MAX`` start at zero, and ``STATUS`` shows ``IDLE`` at 1 and every
other field at 0 until the first load completes. Bits of ``STATUS`` that the
table does not list read 0.

The registers from 0x008 upwards are a snapshot of the ``clk`` domain. The
``clk`` side copies all of them at once into a holding register at a ``clk``
edge and hands it over with a four-phase handshake, and the ``pclk`` side
loads it at the rising request. A read therefore never mixes two snapshots,
and in functional mode the snapshot is at most 150 ns old (55 ns by design).
Resets below give what a reset of either side does to the snapshot.

Requests that meet:

- ``CLEAR`` and a counter update at the same ``clk`` edge (see above for the
  edge of each update): the clear wins, and that update is lost.
- A ``CLEAR`` that completes at the ``pclk`` edge that sends an earlier one
  to the ``clk`` side, or at either of the next two edges, is merged with it,
  even where that one has acted already. With the handshake at rest before the
  earlier one, that is a ``CLEAR`` completing 1 to 3 ``pclk`` cycles after it.
  Any other ``CLEAR`` clears the counters once, within 50 ns of its
  completion. With the handshake at rest (no ``CLEAR`` in the 20 ``pclk``
  cycles before), it acts at the fourth rising ``clk`` edge after the rising
  ``pclk`` edge that follows the edge completing its access, or at the fifth
  where a ``clk`` edge falls inside the synchronizer's capture window just
  after that ``pclk`` edge. The counters read zero after that edge, and an
  update at that edge is lost.
- ``CLEAR`` also sets ``LATENCY_MAX`` to zero.
- A read of a register while a new snapshot arrives returns the old or the
  new snapshot, either one whole.

Revisions
---------

Two revisions of the slice ship from one RTL. The engineering samples carry
the base layout. The production stepping carries the production revision, in
which an ECO changes two registers. Ports, timing at the ports, every other
register and the datapath are the same in both. The 1.25 GHz speed grade is
the production revision's function in a layout of its own: its registers are
the production revision's, and only its clock period and port budgets
differ (specification, Speed grade). The low-power stepping is the production
revision's function in a layout of its own at the production clock, with the
macros' clocks gated by their ports' enables: its registers, ports, cycle
behavior and timing at the ports are the production revision's, and software
cannot tell the two apart (specification, Low-power stepping). The metal
revision is the low-power stepping changed in metal alone: its ``ID`` differs,
and a write to a read-only register is answered with an error
(specification, Metal revision). Everything else is the stepping's. The
square derivative is the metal revision's function in a square layout with
its pins on the west edge: its registers, ports, cycle behavior and timing at
the ports are the metal revision's, and software cannot tell the two apart
(specification, Square derivative). Its revision B is the same netlist laid
out again in the same outline and pins, and software cannot tell it from the
square derivative (specification, Square derivative, revision B).

.. list-table::
   :header-rows: 1

   * - register
     - base
     - production
     - speed grade
     - low-power stepping
     - metal revision
     - square derivative
     - square derivative, revision B
   * - ``ID``
     - 0x46444531
     - 0x46444532
     - 0x46444532
     - 0x46444532
     - 0x46444533
     - 0x46444533
     - 0x46444533
   * - ``ERROR_P0S``, ``ERROR_P0W``, ``ERROR_C1``, ``ERROR_C2``
     - keep the last job's figure across ``CLEAR``
     - set to zero by ``CLEAR``, like the counters
     - as production
     - as production
     - as production
     - as production
     - as square derivative
   * - ``apb_slverr`` on a write to ``ID`` or to 0x008 to 0x02C
     - low: the write is ignored
     - as base
     - as base
     - as base
     - high with ``apb_ready``: the write is ignored
     - as metal revision
     - as square derivative

In the metal revision, the square derivative and its revision B ``apb_slverr`` is high with ``apb_ready`` for:

- a read or a write of an address of 0x030 or above, as in every revision;
- a write to ``ID`` (0x000) or to any word from 0x008 to 0x02C, whatever its
  data and strobes.

A write to ``CONTROL`` (0x004) and a read of any address below 0x030 complete
without error, as before. An errored write has no effect: it clears nothing,
and every register reads as if the write had not been made. Like the other
responses, the error is decided in the setup phase and is given with
``apb_ready``, so an access in the first cycle after ``preset_n`` is
released, which waits for ``apb_ready``, gets the same answer as any other.
Software tells the revisions apart by ``ID``.

In every revision but the base an error energy reads zero from the ``clk``
edge at which a ``CLEAR`` acts until a job of its kind
completes after that edge.
Software that clears, waits and reads can therefore tell a slice that
completed no job of a kind since the clear from one that did.

An error energy takes its job's figure at one ``clk`` edge. For ``ERROR_C1``
and ``ERROR_C2`` this is the third rising edge after the edge that samples the
job's last soft symbol at the port. ``ERROR_P0S`` and ``ERROR_P0W`` take their
figure 1,062 cycles after their job starts. A lone pair's P0S starts 33
cycles after the edge that takes its last beat, and its P0W 512 cycles after
that. Requests that meet, in every revision but the base:

- ``CLEAR`` and a job's completion at the same ``clk`` edge: the clear wins,
  the energy reads zero, and that job's figure is lost, as for the counters.
  A completion one edge later is kept.
- A ``CLEAR`` merged with an earlier one acts once, with the earlier one.
- A ``CLEAR`` in flight when ``rst_n`` is asserted may act again just after
  the release. The energies are zero by then, and no job can complete so
  soon, so nothing changes.
- A ``CLEAR`` dropped by ``preset_n`` (see Resets) never acts, and the
  energies keep their figures, as the counters do.

Resets
------

``rst_n`` resets the ``clk`` domain and ``preset_n`` the ``pclk`` domain.
Each is synchronized in its own domain: assertion acts at once, release after
two edges of the domain's clock. Every other register resets synchronously.
Either reset acts in full at any width, and its domain stays in reset until
the second edge of its clock after the release. ``pclk`` may stop only while
``preset_n`` is low. The datapath needs neither.

``rst_n`` alone:

- From the moment ``rst_n`` falls, ``spec_ready``, ``coef_ready`` and
  ``soft_valid`` are low and no transfer completes on these ports.
- Pairs in flight are dropped and the coefficient set is discarded, so the
  first pair after the reset waits for a complete load.
- Counters and error energies restart at zero.
- The APB side keeps answering with the snapshot last transferred. The
  snapshot of the reset values follows within 100 ns after the release.
- A ``CLEAR`` in flight when ``rst_n`` is asserted may act again just after
  the release, on counters that are zero by then.
- ``coef_ready`` is high from the third rising ``clk`` edge after ``rst_n``
  rises, so a beat offered in the first cycle after the release is taken at
  the fourth.

``preset_n`` alone:

- From the moment ``preset_n`` falls, ``apb_ready`` is low. An access in
  progress is extended by wait states and completes after the release.
- The registers on the ``pclk`` side reset to zero and read zero until a
  snapshot taken after the release arrives, within 150 ns after the release
  (about 50 ns).
- The datapath and the ``clk`` ports are untouched, and soft symbols continue
  unchanged.
- A ``CLEAR`` takes effect if the ``pclk`` edge after the one that completes
  its access comes before ``preset_n`` falls. If ``preset_n`` falls before that
  edge, the ``CLEAR`` is dropped with the rest of the ``pclk`` domain's state and
  never acts, also not after the release. A fall within about 0.1 ns of that
  edge may give either outcome.
- An access that starts in the first cycle after the release is extended by
  wait states, as above.

Neither reset alone can load a snapshot or a clear of its own. Each crossing
transfers data only on a rising request, and each side's request or
acknowledge resets low with its own domain.

- The holding register of the status crossing is never reset, and it loads a
  whole word at a ``clk`` edge or none, since no reset term enters its load
  enable. A request that the reset cuts holds the load off at the next edge,
  and from then on the drain count holds it off.
- After a ``clk`` reset the ``clk`` side keeps its request low and its holding
  register unchanged for 33 ``clk`` cycles after the release, longer than a
  request caught by the ``pclk`` synchronizer needs to load, and then until
  the acknowledge is low.
- After a ``pclk`` reset the ``clk`` side may still hold a request that it
  raised before or during the reset, over a word as old as the reset. The
  ``pclk`` side acknowledges that request without loading it, and loads only
  a request that rises after it has seen the request low through its
  synchronizer, refilled since the release. Every snapshot it loads is
  therefore taken after the release.

Scan and test
-------------

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are
1 and each ``scan_in[i]`` shifts through chain i to ``scan_out[i]``. Chains 0 to
14 hold the ``clk`` registers and chain 15 the ``pclk`` registers. With
``test_mode`` at 1 the reset synchronizers are bypassed, so that the resets
act directly.
