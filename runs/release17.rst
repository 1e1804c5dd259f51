Release 1.7
===========

ADC strobes 4 cycles apart on the residual bus
----------------------------------------------

The residual bus is defined for ADC strobes at least 4 cycles apart. At exactly 4, the second
frame's residuals reach the collection registers at edge t0 + 8, the edge at which branch 3's word
of the first frame leaves. Before 9fa99e9 the serializer sent only while no ``branch_valid`` was
high, so that word was lost and ``res_valid`` was low after t0 + 8. Since 9fa99e9 the word leaves
from the collection registers, which still hold it at that edge. The closest strobes of any case
were 7 cycles apart (``banks``) and 9 (``resync``), so every case passed on either RTL.

We added a tail to ``resync`` (eb27d7c). From cycle 5600 every source is disabled with a load, so
the residual of branch c is channel c of its sample. Each tail sample carries 256 c + n in I and
its negative in Q, where n counts the tail's strobes, so a word names its strobe and branch. Then
come pairs of strobes 4, 5, 6, 7, 8 and 20 cycles apart and four strobes 4 cycles apart, each group
followed by regular frames. The bench checks ``res_valid`` in every cycle and every word against
the model, as in every run. The first 5600 cycles of the image are unchanged (ADC words and residual
records), and the other fifteen images come out of the generators byte-identical. ``resync`` is a
main run at both levels, so the sign-off bench runs the tail. The case grows from 5,600 to 6,606
cycles and from 288 to 352 residual frames, and its run takes 0.2 s.

The model gives both frames whole at a spacing of 4, because it places four words at t0 + 5 for
each partition residual and has no rule that drops one. The generator now stops unless every strobe
of the tail gets its four channels in order. A copy of ``model/top.py`` that clears branch 3's word
of a frame when the next one starts 4 cycles later (the old serializer's rule) stops it (r3).

Runs:

- **r1**: ``eco/bench.sh top`` on eb27d7c, all 16 top cases.
- **r2**: the same on a copy of eb27d7c with ``rtl/pimc_residual.sv`` of 9fa99e9^.
- **r3**: ``python3 model/cases.py resync`` on a copy of eb27d7c whose ``model/top.py`` drops the
  word.
- **r4**: ``make eco-src`` and ``eco/bench.sh top build/eco/src`` on 239aed7, 17 cases, and the
  patched generator's ``resync``.

r2 fails ``resync`` at the four cycles in which a strobe follows another 4 cycles later:

.. code-block:: text

   top resync: FAIL, 1404 residual words checked, 4 errors
   cycle 5600: phase 1
   ERROR cycle 6092: res_valid 0, expected 1
   ERROR cycle 6524: res_valid 0, expected 1
   ERROR cycle 6528: res_valid 0, expected 1
   ERROR cycle 6532: res_valid 0, expected 1

At cycle 6092 the model expects ``031dfce3``, branch 3 of tail strobe 29 (t0 = 6084), and at 6524,
6528 and 6532 branch 3 of strobes 57 to 59 of the run of four (``0339fcc7``, ``033afcc6``,
``033bfcc5``). The second frame of each pair follows whole. The pairs 5 to 8 and 20 cycles apart
pass on both RTL versions. r3 ends with:

.. code-block:: text

   AssertionError: resync: the model gives no whole residual for the strobes at [6084, 6516, 6520, 6524]

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``resync``
     - Other cases
   * - r2
     - 9fa99e9^ (``res_valid`` gated by ``branch_valid``)
     - fail, 1,404 words checked, 4 errors
     - 15 of 15 pass
   * - r1
     - eb27d7c (the mend of 9fa99e9)
     - pass, 1,408 words checked, 0 errors
     - 15 of 15 pass
   * - r4
     - 239aed7 with ``eco/patches``
     - pass, 1,408 words checked, 0 errors
     - 16 of 16 pass, ``limits`` included

In r4 every patch applied with no fuzz and no offset. The tail adds two lines to the verification
note, so patch 0005 was written again from the new base with the same patched text. The patched
generator writes the same ``resync`` image, so the case needs no patch.

Not run or not checked:

- The partition half of ``make eco-bench``, which reads none of the files changed here.
- The sign-off command's bench, which runs the ``resync`` case of r1 on the same bench.
- Spacings below 4 cycles, where the bus is not defined.
- A bench error names only the cycle and ``res_valid``, so the expected words above were read from
  the case image.
- Gate-level runs, coverage and mutants were not repeated on the longer ``resync``.
