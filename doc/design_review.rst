Design review
=============

The plan was reviewed before any design work, against the requirements
alone. Each row is a fault that was shown with a failing case, the fix now in
the specification, and the test or run that covers it. R1 to R10 come from the
first review of the plan, N1 and N2 from a second one, and N3 from the
model's job-level search of the sequencer. S1 and S2 come from a review of the
slot-grid sequencer against the requirements and the specification, and D1
to D5 from a review of the deadline rule that replaced it, against the
requirements and the specification alone. L1 to L6 come from a reading of
the low-power stepping's patch (``lp/power_rtl.patch``) before its first
layout, for failures at mode changes. That reading found no fault at reset,
at ``CLEAR``, at a coefficient load while passes read, in the decision
store's holding register, at start-up from unknown state or at the ports; the
rows below are what it did find. M1 to M6 come from a reading of the metal
revision's patches and ECO script (``eco/lp_metal_rtl.patch``,
``eco/lp_metal_tb.patch``, ``eco/metal.tcl``) before its first recorded ECO
run, on a trial database of the script, for failures at reset, at
``preset_n`` release, at scan shift and capture, and against hold at FF. It
found the ECO's two next states equal to the patched RTL for every address,
access, status value, ready state, ``preset_n`` and ``test_mode`` (a SAT
proof with every register free), both new terms gated by the ``pclk`` reset,
no scan pin, chain or spare flop touched and the 16 chains of unchanged
length, and hold at FF on the new paths at +23.8 ps or more (the error
register, from +42.0 ps). Q1 and Q2 come from a reading of the square
derivative's plan and limits, and Q3 to Q8 from an independent reading of its
floorplan section (specification, square derivative) against the requirements
and budgets, with the placed design of that floorplan, before its first
layout. That reading found the macro rows, orientations and keep-outs, the
logic density (0.36 to 0.54 against the placer's 0.62), the pins on the M4
track grid, the clock pin and the farthest sink (298 um), the gate feeds'
stage count and the feed geometry for IR drop without fault; it ran no timing
or drop analysis of its own.
B1 to B5 come from a reading of revision B's plan and locked goals against
the budgets, with the square's and the stepping's run records, and V1 to V6
from an independent reading of the specification's recovery section against
the margins (setup, hold, transition, the SRAM window, skew, IR drop, spares,
SLVT and hold shares, utilization and the power estimate), with the trials
then on record. That reading found the flops' clock pins unchanged by their
sizing up to x3 (0.48 to 0.49 fF, x4 0.65 fF), and skew, SLVT, hold-cell and
spare figures of the trials inside their limits.
C1 and C2 come from a probe of the status crossing with long ``preset_n``
pulses and a reading of its reset terms, and C3 and C4 from an independent
reading of the crossing's repair and of the clear crossing against the
interface note's reset and ``CLEAR`` rules, with simulations of skewed reset
arrival and of ``CLEAR`` sequences. That reading found the repaired status
crossing sound under ``preset_n`` of every length and phase, a stopped
``pclk``, overlapping resets and a scrambled handshake (36,000 random reset
cases), with the first snapshot at most 55.3 ns after a ``preset_n`` release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Booking each cancellation job at its earliest time left 76-cycle holes
       on the inverse transform. At one pair per 2,048 cycles the slice ran at
       2,162 cycles a pair, latency passed 4,600 at pair 7, and the buffers
       filled.
     - serious
     - A work-conserving sequencer was planned; it failed in turn (N3) and
       was replaced by the slot grid, which gives the gap-free frame P0S(n),
       P0W(n), C2(n-1), C1(n) at full load.
     - ``model/schedule.py`` job-level search; bench runs ``workload`` and
       ``random_spacing``
   * - R2
     - The forward transform read a decision word about 10 cycles before it
       was written, because D left out the word fill and the store's write
       and read, and would have taken pair n-4's decisions.
     - serious
     - D is the sum of its terms, and the sequencer uses that figure.
     - RTL assertion that no decision word is read before it is written in
       the current frame; bit-exact compare of C1 and C2
   * - R3
     - A coefficient load was starved while spectra kept arriving, so a whole
       packet was equalized with the old coefficients.
     - serious
     - Superseded by N1: the packet's pair count ends the packet, and
       ``coef_ready`` rises once its last pair has read its coefficients.
     - bench run ``mixed``, source always offering both ports
   * - R4
     - ``rst_n`` at beat 600 of a load left bins 0 to 299 new and 300 to 511
       old for the next pair.
     - serious
     - A flag that ``rst_n`` clears and only a complete load sets holds
       ``spec_ready`` low.
     - bench run ``reset_clk`` (reset in mid-load)
   * - R5
     - Ready and valid outputs are synchronous-reset registers, so they
       stayed high at the first edge after the reset was asserted.
     - serious
     - Each is ANDed after its register with the asynchronously asserted
       synchronizer output.
     - bench runs ``reset_clk`` and ``reset_apb``
   * - R6
     - Toggle handshakes loaded default settings or lost settings when one
       reset pulsed alone.
     - serious
     - Settings travel in band with the coefficients; status and clear use
       four-phase handshakes with requests and acknowledges reset low.
     - bench runs ``reset_clk`` and ``reset_apb``; sign-off crossings check
   * - R7
     - Three pairs offered back to back filled the buffers and the third
       pair's latency was 6,560 cycles.
     - serious
     - ``spec_ready`` paces the input to one pair's last bin per 2,048 cycles.
     - bench run ``backpressure``
   * - R8
     - Plain radix-2 transforms need about 80,000 cells; one transform breaks
       latency and rate.
     - serious
     - Radix-2^2 transforms, two of them.
     - cell count of the first synthesis in runs/
   * - R9
     - A packet boundary costs about 2,600 cycles against 570 spare a pair,
       so short packets can't be carried at full rate.
     - serious unless the system guarantees it
     - ``coef_ready`` rises as early as the last coefficient read; the
       minimum packet length is in the integration notes (eight pairs a slice
       since the slot grid, whose boundary costs up to 4,100 cycles).
     - bench run ``short`` prints the boundary cost
   * - R10
     - The ``pclk`` domain has a few hundred flops, so 16 balanced chains are
       not possible.
     - minor
     - 15 balanced chains in ``clk`` and one short chain in ``pclk``.
     - scan shift simulation and the floorplan check
   * - N1
     - With the coefficient port alone marking a boundary, a pair waiting
       upstream behind pacing got the next packet's coefficients, and a load
       offered right after the previous one overwrote it before any of its
       pairs entered.
     - serious
     - The pair count in bin 0 ends a packet; exactly that many pairs are
       accepted per load, and no further pair until the next load completes.
     - bench runs ``mixed`` and ``short``
   * - N2
     - A ``clk`` reset right after the ``pclk`` side captured the status
       request let the ``pclk`` side load a cleared or mixed word.
     - serious
     - The holding register is not reset, and after a ``clk`` reset the
       request stays low and the held word unchanged for 33 cycles and then
       until the acknowledge is low. The acknowledge rule alone failed the
       case in 40 of 40 unit-test runs.
     - bench run ``reset_clk`` and the register unit test
   * - N3
     - The work-conserving booking rule of R1, run in the model's job-level
       search: a single late pair completed while a cancellation job was
       booked ahead, waited behind it, and at full load the lag never
       recovered. Worst latency 4,800 cycles (4,877 with D = 1,150).
     - serious
     - Fixed 512-cycle slot grid. A pair's slots are booked when its last beat
       is accepted (P0S at s, C1 at s+3, C2 at s+6), and the last beat is
       accepted only when s is at most 148 cycles away, so latency is bounded
       by about 4,285 cycles for every arrival pattern.
     - ``model/schedule.py`` (both rules); bench runs ``workload``,
       ``random_spacing`` and ``backpressure``
   * - S1
     - The slot grid met the latency limit only from the edge that accepted
       the last beat, and held that beat to fit its grid. An idle slice
       offered beat 511 at grid phase 465 held it 411 cycles (4,689 cycles
       from the offered bin, 89 of 512 phases over 4,600). A source at the
       spine's rate was held on about one pair in six, up to 920 cycles
       (5,198 cycles from the offered bin in a model of the rules over 200
       pairs), while ``LATENCY_MAX`` read 4,278.
     - serious
     - Latency counts from the first offer of the last bin, and
       ``spec_ready`` is held only for reset, a boundary, a full ring and
       pacing. The grid gave way to a rule that plans cancellation jobs by
       deadline and pass-0 jobs as early as possible (specification,
       Schedule). The job-level search of the new rule: worst 4,460 cycles
       from the offered bin, no beat held otherwise; of the grid: 5,202.
     - ``model/schedule.py`` (``runs/schedule_deadline.rst``),
       ``model/test_schedule.py``; bench runs that print and assert the
       latency from the offered bin
   * - S2
     - The specification said that a later pair's slots never fall before an
       earlier pair's C2 (P0S and P0W of the next pair do); the model's
       window defaulted to 300 cycles against the RTL's 100; the latency
       table gave 1,065 cycles from C2's start against 1,058 in the RTL.
     - minor
     - Statements corrected: order holds because cancellation jobs run in
       pair order; the model's defaults are the RTL's depths (1,059 cycles
       to the edge that samples the last symbol).
     - reading of the specification against the RTL and the model
   * - D1
     - The rule's text read two ways. Read as "a cancellation job is
       committed only once the transform idles", it starts LEAD cycles
       late: at 2,998 cycles a pair each pair took 3,171 cycles and the
       latency reached 4,762 at pair 7, and a held last beat could leave a
       P0S refused for ever behind its own C1's deadline. The same reading
       let a packet's last P0W run after its C2, when ``coef_ready`` had
       already let a load overwrite the store.
     - serious
     - The specification gives the start as a formula, s = max(E, R),
       committed at s - LEAD while the transform is still busy, which is
       what the RTL and the model do; a cancellation job is a candidate only
       once the job it depends on is placed, so a P0S is never refused for
       its own C1; ``coef_ready`` waits for every buffer to be free, so for
       both P0W and C2.
     - ``model/schedule.py`` (the coefficient-store check now counts P0W);
       bench runs ``packets`` and ``periodic``
   * - D2
     - The frames that the specification gave did not follow from the rule:
       at 2,200 cycles a pair the rule keeps the full-load frame (4,316
       cycles), and a source that spreads its beats makes a cancellation job
       wait for a P0S predicted too early (up to 4,455 cycles).
     - minor
     - Frame text corrected, and the prediction of an arriving P0S stated.
     - reading of the specification against the model's search
   * - D3
     - The single-port decision store's write and the forward job's read can
       meet on one bank, and the specification did not say which goes first.
     - minor
     - Stated: the read goes first and the write waits one cycle in a
       holding register (as the RTL does).
     - the decision store's frame check, active in every bench run
   * - D4
     - The interface did not say whether pacing counts from a pair that
       ``rst_n`` dropped.
     - minor
     - ``rst_n`` ends pacing.
     - bench run ``reset_clk``
   * - D5
     - D = 1,095 could not be added up from the specification.
     - minor
     - Per-stage table of D and LEAD in the specification.
     - reading of the specification against ``rtl/fde_pkg.sv``
   * - L1
     - Each new gate drove its macro clock pin straight from where the placer
       left it: the stub to the pin gave up to 558 ps of transition at SS,
       against the 75 ps limit.
     - serious
     - The gate takes the place of the macro's feed buffer in the tree, sized
       ICGx8DC, with the base's pin buffers beside the pins.
     - sign-off electrical of the stepping (runs/lp_stepping.rst, attempts 1
       and 4)
   * - L2
     - With the gate's clock pin balanced to the registers, the macro pins
       trail them by the gate's delay (60 to 110 ps), outside the 40 ps
       window, and hold into the macros needs about twice the hold cells.
     - serious
     - As L1: the gate replaces a stage instead of adding one.
     - ``make lp-clocks`` (SRAM pins within the window at SS and FF); cell
       report, hold buffers 3.3% of cell area
   * - L3
     - The first assertions compared each gate's enable with itself, so they
       could not fail.
     - serious
     - Each wrapper counts cycles on the free clock and captures the count on
       the gated clock; in every enabled cycle the captured count must equal
       that cycle's count.
     - ``make lp-gate-check-each``: with any one of the 15 gates cut short
       by a cycle, the locked bench fails in 11 or 12 runs, each at the cut
       gate's own assertion
   * - L4
     - Nothing proves the stepping's RTL equal to the production RTL with the
       new gates held open.
     - minor
     - First tried RTL against RTL, with the copy's synthesis as hints: no
       answer within 1,200 s. Then both RTLs were synthesized by the same
       script: each netlist is proved against its own RTL, and the two
       netlists against each other in both directions, from the reset with
       free registers (``make lp-open-equivalence``, about two minutes, in
       CI). With the single-port wrappers' gates held shut instead, the same
       comparison finds the seven single-port macro clock pins different
       (``make lp-open-fault``).
     - ``make lp-open-equivalence``; closed
   * - L5
     - The macros are clocked and written during scan shift, as in the
       production revision, since each gate's test enable opens it on
       ``scan_en``.
     - minor
     - None: the test enable on scan enable is what the stepping requires,
       and the macros' contents are not part of any scan pattern.
     - ``make lp-scan-shift`` (16 chains shift their pattern)
   * - L6
     - The line wrapper's gate parameter defaults to gated, and the 64-sample
       lines must set it off by hand.
     - minor
     - Kept; the two 64-sample lines pass ``GATED(1'b0)`` and the power run
       shows their pins ungated (specification, Low-power stepping).
     - ``make lp-power`` (macro clock pins by pin)
   * - M1
     - Two nets that the metal ECO taps are driven by x1 cells and grow by
       12 to 15 um to the nearest spare group. The router's extraction puts
       them at 72.8 ps (the next state of an ``ID`` bit, from an OAI21x1) and
       69.7 ps (a4 + ... + a9, from an OR3x1), the worst data transitions of
       the layout, against the 75 ps limit and the stepping's repair aim of
       60 ps.
     - minor
     - No fix within the rules: no cell may be resized, the nearest spare
       group already takes the load, and the other copies of both terms
       reach M5, so tapping them would change a frozen mask. The ECO log
       now prints the worst transition of every net it touched, and the
       stage fails on any net over the limit.
     - ``make metal-eco`` (log), sign-off ``electrical`` of
       ``fde_lp_metal``
   * - M2
     - The ECO script only printed its figures. A frozen wire rerouted, a
       cell moved, a routing or antenna violation, a slew or timing miss
       would still have written the database, and the hand-off could be
       built from it before sign-off ran.
     - major
     - Fixed: the script stops with an error, before writing anything, on
       any of these. Seen to fail with the top ECO layer set to M3 (one net
       with changed wire from M3 up, 13 slew misses).
     - ``make metal-eco``; run record "Metal revision: ECO on the low-power
       stepping"
   * - M3
     - The script took dont_touch off every spare, tie cell and tie net and
       set it again only on the 12 spares it used, so a later repair could
       resize or remove the 708 others.
     - minor
     - Fixed: all of them are dont_touch again, and the log counts them.
     - ``make metal-eco`` (780 spare and tie cells kept)
   * - M4
     - The search for a register's cut point passes buffers without
       checking their loads. A buffer that also drives another register
       (61 such D nets exist) would carry the new term into that register.
     - minor
     - Fixed: the search stops with an error on a net with a second load.
       Not triggered by this change.
     - ``make metal-scope`` (exactly two next states differ)
   * - M5
     - The bench does not see ``apb_slverr`` held low while ``preset_n``
       holds the slave in reset: an RTL that loads the error in reset passes
       every run.
     - minor
     - Fixed: a ``pclk`` monitor in the metal bench checks that
       ``apb_slverr`` is low after every edge in the reset window. Seen to
       fail on that mutant, and to pass on the patched RTL and the trial
       netlist.
     - ``make metal-bench``
   * - M6
     - ``apb_slverr`` falls at the ``pclk`` edge after ``preset_n`` is
       asserted, while ``apb_ready`` falls at once, in every revision.
     - minor
     - None: APB4 samples the error only with ``apb_ready``. The interface
       note now says when each falls.
     - Interface note, Registers
   * - Q1
     - The plan priced a north row of all 13 macros at 184 um of the 202 um
       width. With the six 1.08 um gaps behind back-to-back macros, 9.2 um
       remain for seven spaces, against the flow's 8 um minimum channel and
       the 13.23 um that the coefficient pair needed to route; the released
       row needs the released core's 282.6 um.
     - serious
     - Two rows: the spectrum buffers, coefficient stores and decision stores
       on the north edge, the six delay lines on the south edge, each in the
       released order and pairing.
     - ``make square-check-floorplan`` (two rows, every pin edge facing a
       channel or open space, the coefficient pair across 13.23 um or more):
       passed; global routing without overflow in attempts 2 to 4 (run
       record "Square derivative: layout attempts")
   * - Q2
     - The limits' comment put the side at about 201.9 um at 54%, but 54.0%
       needs 740 rows and 41,006 um2, over the 40,801 um2 goal.
     - minor
     - 738 rows, a core of 199.26 um and a die of 201.96 um a side, at 54.2%.
     - ``make square-cells`` (54.1%, 1:1, 738 rows) and sign-off's die area
       goal (40,788 um2): passed
   * - Q3
     - The plan said every port is one register from its pin. The handshake
       inputs reach the sequencer without a register (``spec_valid`` 440
       cells, 171 registers, the farthest 231 um from its pin, which stood at
       the north end of the edge), and ``spec_ready``, ``coef_ready`` and the
       soft outputs pass an AND with the clock reset's synchronizer output,
       which stood 217 um from ``spec_ready``. These paths have only the port
       budgets, and the plan's timing table left them out.
     - serious
     - The RTL stays. The handshakes close their groups next to the clock and
       reset pins in the middle of the edge (``spec_valid`` and
       ``spec_ready`` after ``spec_data``, ``coef_valid`` and ``coef_ready``
       after ``coef_data``), and the timing table lists them.
     - Sign-off's port budgets (slack, func at SS and FF): passed; the run
       record's port table (``coef_valid`` +49.5 ps at SS, the tightest)
   * - Q4
     - Nothing placed the data inputs' registers at their pins: the
       ``coef_word`` registers stood 127 um from their pins on average and
       219 um at most, and the soft symbols' output registers up to 160 um,
       so the long coefficient wire lay on the 400 ps port budget and hold
       repair padded it.
     - major
     - Before design repair, each data input's register and each soft output's
       register with its reset gate is set down beside its pin, and the
       buffers that placement had strung toward the old place are taken out
       (``square/port_registers.tcl``). The second coefficient stage then
       carries the long wire within a whole period.
     - The flow's log (190 ports, 235 cells moved); sign-off's port budgets:
       passed (``coef_data`` +218.9 ps at SS)
   * - Q5
     - The second coefficient store's gated clock pin was the tree's latest
       point, up to 396.5 ps at SS against register leaves at 312.9 to
       330.9 ps on the tree step's estimate, outside the 0 to 40 ps window.
       The north row's clock pins are at the macros' top, 84 um up the
       channel from the gate beside the branch buffer.
     - major
     - A gated macro whose pins still fall after the window takes its gate's
       clock from the feed's input net, one stage earlier, where that brings
       it nearer the window's middle (``flow/cts_finish.tcl``, late gated
       macros).
     - ``make square-clocks`` on the sign-off parasitics: missed by 19.9 ps
       in attempt 3, which led to the north row standing flipped; passed in
       attempt 4 (SRAM pins 289.1 to 313.3 ps, registers 271.0 to 300.2 ps)
   * - Q6
     - Global routing needed its extra rounds at the mouth of the coefficient
       channel, whose tightest spot stood at 106% of what detailed routing can
       fill, because the sizing counted the channel's upright run and not the
       turn of its 1,050 wires into the logic.
     - major
     - The coefficient channel takes 3.24 um from the west space (22.68 um),
       and a band 10.8 um deep below each north channel's mouth is a soft
       blockage, so that global placement leaves it to the wires and later
       steps may still put buffers there (a partial blockage at half density
       was refused by the detailed placer, which then cannot place the taps
       under it).
     - Global routing without overflow and sign-off's DRC and routing checks:
       passed in attempts 3 and 4, although the first rounds of global routing
       still read 108% at the coefficient channel's mouth
   * - Q7
     - A channel's soft blockage was cut from the R0 macro alone, so 5.6 um
       beside the taller 256-sample inverse line, with its clock pins, was
       open to placement.
     - minor
     - The blockage spans the taller of the two facing macros.
     - The placed design's blockages (``square/macros.tcl``)
   * - Q8
     - Figures of the plan were off: pins stand on M4 tracks 0.576 or 0.624 um
       apart, not 0.588 um; the decision channel is 9.72 um against the
       flow's 8 um minimum; the channel pin counts held the supply pins; the
       coefficient channel read 19.42 um after the pin-access shift.
     - minor
     - The specification gives the placed figures.
     - ``make square-check-floorplan``; the specification's tables
   * - B1
     - Revision B: the plan took 3 mW from removing 14,941 placement buffers by
       scaling their count, but they are small (663.9 um2). Scaled by area
       they give about 1.7 mW, so the two named levers reach about 107.1 mW,
       over a 106 mW draft goal.
     - serious
     - Goal 107 mW; a third lever is required from the start.
     - Power by kind on each routed trial against the square's (run record
       "Square derivative, revision B"): the placement and slew levers with
       the upright row reached 107.40 mW, and the xp sizes open to layout
       carried the goal (105.39 mW in final layout 2, 106.57 mW in final layout
       3, 105.32 mW in final layout 5, the committed one)
   * - B2
     - Hold cells have little to give, and the slew chains behind the port
       registers are scan flops, which the repair's cell list excludes.
     - major
     - Hold counted at almost nothing; a larger flop replaces a chain only
       where a step other than the repair sizes it.
     - Cells by kind on each trial: flops sized before repair
       (``square_b/drivers.tcl``) took 131 um2 off with the inverters; hold
       cells 174.8 um2 in final layout 3 and 268.7 um2 in final layout 5,
       against 313.3
   * - B3
     - Power cannot be judged at placement, and the square's attempts 3 and
       4 read 107.77 and 109.28 mW on one netlist with no recorded cause.
     - major
     - Power judged on routed layouts; the spread's cause found first.
     - Attempt 3 laid out again read 107.77 mW once more; by kind the flipped
       north row's longer read-data nets and their buffers cost 1.41 mW
       (run record)
   * - B4
     - The stop rule named no stage: placement before the tree's repair read
       -137.0 ps, and hold at FF fell 3.1 ps from global routing to
       sign-off.
     - major
     - Sign-off: setup at SS +15 ps or more, hold at FF +5 ps or more; global
       routing after the tree's repair: hold at FF +8 ps or more.
     - Final layout 5: global route +11.0 ps setup, +10.0 ps hold at FF;
       sign-off +21.0 ps setup at SS, +9.5 ps hold at FF in both modes
       (final layout 3: +22.1 and +10.0 ps; +37.4 and +9.6 ps)
   * - B5
     - The 16,229 buffers of design repair alone were counted on the
       stepping's placement, whose wires are 16% shorter.
     - minor
     - Repair alone run again on the square's own placement.
     - ``make square-b-repair-alone``: 8,489 buffers of 799.6 um2; the
       specification's table of buffers by cause
   * - V1
     - Revision B's independent read: the recovery step's 20 ps setup margin
       is not passed on by the tool's power recovery, by its procedure, and
       the hold repairs after it keep no setup margin of their own.
     - major
     - None in the committed layout: its setup is judged where it counts, and
       the step's gain lies in the trials' spread (V6).
     - Global route and sign-off setup (+11.0 and +21.0 ps in final layout
       5); the tool's handling of the margin was not confirmed by a run of
       its own
   * - V2
     - The +8 ps hold bar at global routing was set from the square's func
       figure there against its shift figure at sign-off, and the route gate
       times func alone, so shift hold is not seen before sign-off.
     - major
     - None in the flow; sign-off judges both modes at FF.
     - Sign-off hold at FF in both modes (+9.5 ps in final layout 5); shift
       hold at global routing was not read
   * - V3
     - With the north row upright the SRAM window rests on the late-macro
       step, which missed by 19.9 ps at sign-off in the square's attempt 3.
     - major
     - The window is checked on the extracted layout. The first final
       layout, upright, missed it by 45.5 ps (the first coefficient store's
       pin at 401.4 ps against a top of 355.9 ps, where the flow's estimate
       had not flagged it). Its clock path showed three slew buffers of
       design repair on the gate's output net (91 ps); the channel step after
       the tree (``square_b/cts_finish.tcl``) takes such cells out, gives the
       gate a clock buffer of its own and moves it half way up the channel.
     - ``make square-b-clocks`` on sign-off's parasitics of final layout 5
       (north row upright, channel step): SRAM pins 294.0 to 323.8 ps
       against registers 290.8 to 309.8 ps; without the step it missed by
       45.5 ps (final layout 2) and, with a 20 ps guard on the late-macro
       step, by 26.2 ps (final layout 4)
   * - V4
     - The area scaling of power (2.5 mW per 1,000 um2) is no bound: the
       square's own buffers draw 3.7 to 4.0, and trial 1 saved 1.2.
     - major
     - The specification quotes the routed trials' savings.
     - Specification, Square derivative, revision B, Levers
   * - V5
     - Without the xp sizes the levers miss 107 mW (trial 10, 107.40 mW), and
       the levers do not add (the upright row saved 1.51 mW in the square,
       0.87 mW in trial 10).
     - major
     - The xp sizes are named as the lever that carries the goal, with
       congestion, transition and hold cells checked.
     - Global routing without overflow, sign-off's electrical check, the
       cell report (hold cells 2.36% of cell area in final layout 5)
   * - V6
     - Power recovery after the tree shows no gain above the trials' spread
       (-0.33 and +0.18 mW) and brings V1's exposure.
     - minor
     - Kept in the committed layout, which was signed off with it; listed as
       a weak point.
     - Trials 3 and 8 against 1 and 6 (run record); in final layout 5 the
       step removed, resized and inserted no cell (the tree stage's log)
   * - C1
     - ``preset_n`` alone for 3.2 us while a load completed: the ``clk`` side
       kept the request that it raised during the reset, and the first
       snapshot after the release was the word from when ``preset_n`` fell.
     - serious
     - The ``pclk`` side acknowledges such a request without a load, and
       loads only after it has seen the request low through a synchronizer
       refilled since the release.
     - Bench run ``reset_apb`` (``preset_n`` of 1.2, 3.2 and 8.6 us, reads
       every other ``pclk`` cycle from the release); register unit test
   * - C2
     - ``rst_n`` falling inside the setup window of a launch edge reached the
       holding register's load enable, so its 320 flops could take a mixed
       word that the ``pclk`` side later loads.
     - serious
     - No reset term in the load enable; the drain count stops later loads.
     - Crossing unit test with the reset unknown across 24 launch edges
       (the enable must stay known)
   * - C3
     - C2's repair alone: a reset that reaches the request flop before an
       edge and the drain count after it let the holding register take the
       half-reset counters one edge later, while the ``pclk`` side still had
       the cut request to load.
     - serious
     - An unreset copy of the request holds the load off at the edge after a
       request that the reset cut.
     - Crossing unit test with the reset skewed between the flops at 40
       edges of a handshake, both ways, both reset lengths
   * - C4
     - Three ``CLEAR`` writes 4 ``pclk`` cycles apart: the third was merged
       with the second after the second had acted, which the interface note
       did not allow.
     - minor
     - The note gives the merge window from the edge that sends the earlier
       ``CLEAR``; the RTL is unchanged.
     - None beyond the reading; listed as a weak point
