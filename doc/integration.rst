Integration notes
=================

These notes are for the chip team that places eight Tabuaeran-FDE slices on
the baseband spine.

Placement and pins
------------------

- The block is a 2:1 rectangle with every pin on its south (long) edge, in
  the spine's order west to east: APB, spectra, coefficients, clock and scan,
  soft symbols. Bits ascend west to east, I before Q.
- Signal routing stays on M2 to M7. The supply pins are the M8 straps of the
  block's grid. The block's static IR drop is within 2% of 0.63 V by itself;
  the chip's grid must keep its own share on top of that.
- Port budgets are counted from the mean clock arrival at the block's
  registers: spectra 356 ps, coefficients 400 ps, outputs 356 ps, APB 2.5 ns
  each way, with a BUFx4 driver and 10 fF of load at each port.

Estimator and spine
-------------------

- Each slice takes every eighth block pair. A packet's coefficients are loaded
  once per packet over the coefficient port (1,024 beats), with the stronger
  stream, the two modulations and the number of pairs this slice equalizes
  with them in bin 0. The estimator must give each slice its own pair count.
- A packet boundary costs a slice 3,500 to 4,100 cycles, against 570 spare
  cycles a pair at the spine's rate of 1.76 Gsym/s. Eight slices keep up
  only with packets of at least eight pairs a slice (64 block pairs). Shorter
  packets are equalized correctly, but the spine must then hold spectra back.
- Spectra must be scaled as the arithmetic note states (Y = a (H S + n) with
  a = 0.177). A spectrum that is much louder saturates the inverse
  transform; ``SATURATIONS`` counts every event, and software should lower the
  gain ahead of the slice when it rises.
- Soft symbols leave without back-pressure: 512 of the weaker stream, then,
  after other jobs, 512 of the stronger stream, for each pair in order. The
  last symbol of a pair leaves within 4,600 cycles of the pair's last bin,
  which the demapper and decoder schedule may assume.

Resets and clocks
-----------------

- ``clk`` and ``pclk`` are asynchronous, and each reset can be asserted alone.
  After ``rst_n`` the coefficient set is gone: the estimator must load it
  again, from beat 0, before the slice accepts spectra. Pairs in flight are
  lost and must be resent.
- ``preset_n`` leaves the datapath running. Status reads return zero until
  the next snapshot arrives, at most 150 ns after the release.
- In scan shift both clocks run at 100 MHz with ``scan_en`` and
  ``test_mode`` at 1. Chains 0 to 14 are in ``clk`` and chain 15 in ``pclk``.
