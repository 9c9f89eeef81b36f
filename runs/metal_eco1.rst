Metal revision, ECO trial 1: no decode net for a4 + a5
=======================================================

The first run of ``eco/metal.tcl`` on the stepping's routed database, in a
scratch folder, with 6 router threads. The script then matched decode nets by
their full truth table over ``apb_addr[11:2]``.

The error change went through its term search and took six spares of group
2. The ``ID`` change then stopped:

.. code-block:: text

   METAL term $a3: net32346
   METAL warning: net32346 has wire from M4 up and is routed again
   METAL spare spare_2_6 NOR2x1_ASAP7_75t_R at (72.90, 12.69) um: metal_error_upper_zero
   ...
   METAL term ID reference: _048186_ (rebuffer38578/A)
   METAL term !$a3: _020287_
   Error: metal.tcl, 398 no net in the address decode computes $a4 || $a5

No database was written. Timing at the start, in the router's own
extraction, was +25.4 ps setup at SS and +8.8 ps hold at FF.

Diagnosis. The ``ID`` term needs a4 + a5 only where the old next state of
the reference bit can be 1 with a3 at 0: words 0, 4, 5, 8 and 9. The decode
has no net that is exactly a4 + a5 over all 1,024 addresses, but it has one
that equals it on those words (``net36682``, a4 + a5 + a6 + ... as the status
read multiplexer uses it). Separately, every net that carries a3 beside the
error register has wire on M5 or above, so tapping one would reroute it
below M4 and change a frozen mask.

Fix for trial 2: a term may be matched on a care set, given with the term
(for a4 + a5: a3 at 0, not both a4 and a5, and a6 to a11 at 0), and the
choice of net takes one without wire above M4 first.
