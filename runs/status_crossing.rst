Status crossing repair and the layouts after it
===============================================

Two faults were shown in ``fde_status_cdc``, the ``clk`` to ``pclk`` status
snapshot crossing, which every level carried from the RTL of commit 7c53a55.

- After ``preset_n`` alone, a read returned a snapshot from before the reset.
  The ``pclk`` reset clears only its own half of the handshake. While it held
  the acknowledge low, the ``clk`` side launched once more and then kept its
  request high over a frozen word. After the release the synchronizer passed
  that old level as a rising request, and the snapshot loaded a word as old as
  the reset.
- ``rst_n`` reached the enable of the never-reset holding register
  (``launch`` held ``clk_reset_n``), so a reset falling inside the setup
  window of a launch edge could leave the 320 flops with a mixed word.

The repair (commits b63b453 and 09ffc10) takes the reset out of the enable,
arms the ``pclk`` side's load only once the request has been seen low through
a synchronizer refilled since the release, and holds the load off for one
edge after a request that the reset cut, through an unreset copy of the
request. The last part came from an independent reading of b63b453 (design
review, C3): with the reset reaching the request flop 100 ps before the drain
count, a sweep over one handshake gave words 0 to 4 at zero and words 5 to 9
still counting at 10 of the 33 edges. The same sweep keeps every word whole at
09ffc10.

Tests
-----

Each new check was run on the RTL before the repair and failed there.

.. list-table::
   :header-rows: 1

   * - test
     - before the repair
     - at 09ffc10
   * - bench run ``reset_apb``: ``preset_n`` alone for 3.2, 1.2 and 8.6 us
       while a load or a pair completes, reads every other ``pclk`` cycle
     - ``BENCH FAIL``, 9 errors; STATUS read 00000002 39 ns after the
       release, the word from before the 3.2 us reset
     - pass
   * - crossing unit test, reset unknown across 24 launch edges
     - 72 errors: the load enable unknown at every launch edge
     - pass
   * - crossing unit test, reset skewed between the flops at 40 edges, both
       ways
     - 25 errors at b63b453: words 0 to 4 at zero, 5 to 9 at cycle 6775
     - pass, 318 snapshot loads
   * - register unit test, first snapshot after ``preset_n`` taken after the
       release
     - 39 errors
     - pass

The simulator keeps a register known when its enable is unknown, so on the
RTL the holding register itself never went unknown before the repair. The
failing check of the second row is the one on the enable.

The register unit test's access after ``rst_n`` had been timed 16 ns after a
``preset_n`` release and expected the last snapshot. With the repair that is
zero until a fresh snapshot arrives, so the test now waits 150 ns first.

Layouts
-------

Every level was built again from the new RTL, each by the means its rules
allow: the base, the speed grade, the low-power stepping, the square
derivative and its revision B by new layout runs, the production revision by
its timing and functional ECO scripts on the new routed base, and the metal
revision by its metal ECO on the new routed stepping. No ECO script or patch
fell out of use.

Three faults came up on the way, each fixed in the flow before the runs that
were signed off.

- The first base layout from the new RTL failed sign-off's ``electrical``
  check on one item::

      fail port_buffers: 1 ports meet logic with no buffer or pad between: spec_valid

  The port's buffer was there after placement (``rebuffer24530``) and gone
  after the tree step, whose setup repair removes buffers. The tree hook now
  keeps every buffer on a port net (dont_touch) before its repair (commit
  7a09cc8), and the next base layout passed.
- The metal ECO on the new stepping stopped with 15 slew misses, the worst
  271.5 ps on a tap. In that layout the address decode lay 60 to 170 um from
  the two registers that the change feeds, against about 20 um before, and a
  spare BUFx2 drove the whole way. The script now puts spare repeaters every
  30 um on such a wire, takes the complement of a term through a spare
  inverter at the tap, and passes over nets driven by fractional drive
  strengths (an INVxp33 took a new 12 um branch to 142 ps). Two more rounds
  showed that the repeaters must leave the spares near the cut point to the
  gates there and must each make headway. The ECO then routed clean with no
  miss on that stepping layout (30 spares, 745 um of wire). On the stepping's
  next layout (below) it missed again on two short nets driven at x1, an
  OAI21x1 reference net at 79.1 ps and an INVx1 term at 88.3 ps, each with a
  13 to 17 um branch to the nearest spare group. Taps now pass over nets
  driven at x1 or below or already over 50 ps, and a weak reference net is
  taken through a spare buffer beside its driver. The ECO routed with no miss,
  19 spares and 378 um of wire.
- The new stepping failed ``electrical`` at 14 clock pins over 75 ps, the
  worst 96.8 ps at SS on a branch buffer's input. Four macro clock gates hung
  on that net, which runs 88 um up the east side from a BUFx16f. The square
  derivative already hangs the gates of a branch from a buffer of their own
  one level up (``FDE_GATE_FEED``), and the stepping now does the same.
- The new square failed ``electrical`` on three ports::

      fail port_buffers: 3 ports meet logic with no buffer or pad between: soft_data[23], soft_data[27], soft_data[29]

  The square's port-register step takes out the buffers that placement
  strung toward each output's register and moves the port onto the gate
  beside its pin. Design repair had buffered those gates again in the
  released square, but not these three. Revision B already had a step that
  puts a buffer beside the pin of every output that logic drives; the square
  now runs it too (six buffers in the next layout).
- ``make signoff-lp`` alone on a clean checkout failed one check, every
  other passing::

      ERROR frozen       0 of 1 items passed, 0 s
              error run: frozen.start: there is no file build/fde/final.def

  The stepping's and the speed grade's frozen checks read the base's final
  DEF, which only a whole ``make signoff`` had built before them. Both
  targets now build it (commit 0c28278), and the stepping's sign-off ran
  again with the base built.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 149ca23 built
and signed off the base, the production revision and the speed grade, each
with every own check passing, and was then stopped before the stepping,
whose tree had been found wanting (above). On a clean checkout of 858b145,
``make signoff-lp signoff-metal signoff-square signoff-square-b`` with the
same flag built the other four; the stepping's sign-off ran a second time
in that checkout once the base had been built there. The commits between the two change no input
of the first three levels, and the base's final DEF and netlist built in the
second checkout were byte-equal to the first's.

.. code-block:: text

   SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fde_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fde_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fde_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fde_lp_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fde_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fde_square_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold SS, FF
     - skew
     - power
     - release 1.6: setup, hold FF, power
   * - base
     - +29.4 ps
     - +19.3, +1.7 ps
     - 26.7 ps
     - 130.5 mW
     - +35.4 ps, +5.5 ps, 130.8 mW
   * - production (10 ps hold uncertainty, 75 ps transition)
     - +29.4 ps
     - +19.4, +3.2 ps
     - 26.7 ps
     - 130.5 mW
     - +35.4 ps, +4.6 ps, 130.8 mW
   * - speed grade (0.8 ns)
     - +24.4 ps
     - +24.9, +8.8 ps
     - 18.8 ps
     - 142.9 mW
     - +25.3 ps, +7.7 ps, 143.2 mW
   * - low-power stepping
     - +25.6 ps
     - +23.5, +8.0 ps
     - 27.0 ps
     - 107.4 mW
     - +31.3 ps, +7.7 ps, 107.2 mW
   * - metal revision
     - +25.6 ps
     - +23.5, +5.2 ps
     - 27.0 ps
     - 107.4 mW
     - +31.3 ps, +7.8 ps, 107.2 mW
   * - square derivative
     - +28.0 ps
     - +24.3, +8.5 ps
     - 23.8 ps
     - 108.8 mW
     - +25.8 ps, +9.6 ps, 109.3 mW
   * - revision B (11,411 um2 of cells)
     - +24.5 ps
     - +22.0, +8.8 ps
     - 21.0 ps
     - 106.4 mW
     - +21.0 ps, +9.5 ps, 105.3 mW

The base's hold at FF (+1.7 ps, on ``spec_data[17]`` into its input register)
is the thinnest figure, and the production ECO's hold repair took it to
+3.2 ps under the 10 ps uncertainty. Revision B keeps its goals with less
room than before: 106.4 mW against 107 mW and 11,411 um2 against 11,600 um2.
In the second checkout ``make handoff-all`` stopped at the production
revision, whose folder ``build/production`` only the production sources
target makes (``cp: cannot create regular file
'build/production/fde_production.gds'``). After ``make production-sources``
it built the views of all seven levels, and each set's check passed. No
release bars were applied.
