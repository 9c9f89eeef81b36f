Pins and outline of the speed grade by the frozen check
=======================================================

The speed grade and the low-power stepping must drop into the released slot,
so their die, core and pins must be the base layout's. Release 1.2 compared
them with an own script. That repeated a check that sign-off makes, so both
configurations now carry a ``[frozen]`` section started from the base's routed
DEF, keeping ``pins``, ``pin_order`` and ``outline``, and the script is gone.
The start is a variable (``pins_from``), so that CI can compare the placed
layouts: ``make grade-frozen`` and ``make lp-frozen`` run the check alone
with ``-D layout=build/grade/placed -D pins_from=build/fde/placed`` (and the
same for ``build/lp``).

Seen to fail
------------

In a copy of the grade's final DEF (``build/grade/final.def``) one pin,
``spec_data[0]``, was moved by 96 nm along the south edge (``FIXED ( 78540 300 )``
to ``( 78636 300 )``). The frozen check alone, on the copy and on the
original:

.. code-block:: text

   signoff run signoff/fde_1250.toml --only frozen -D layout=COPY
   FAIL  frozen       2 of 3 items passed, 115 s
           fail pins: 1 changes: spec_data[0] (was M5 78.528 0.0 78.552 0.6, is M5 78.624 0.0 78.648 0.6)

   signoff run signoff/fde_1250.toml --only frozen
   PASS  frozen       3 of 3 items passed, 116 s

Both ran on the grade layout of release 1.2, rebuilt from 6f9932b, and the base
layout beside it.
