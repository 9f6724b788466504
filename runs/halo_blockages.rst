Macro halos in global placement
===============================

The rows are cut 10 um around every macro, but the global placer does not read
rows, and on the full design it left 369 cells inside the halos. We first added
hard placement blockages over each macro and its halo. Global placement then
failed in two ways. With timing-driven placement the resizer stopped::

    [CRITICAL RSZ-2008] buffering pin u_select/_3356_/Y: wire step options empty

Without it, the fenced region of u_select never converged (its overflow stayed
at 1.1531) and the placer diverged::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The same run without the blockages converged in 384 iterations in the region
and 464 overall. An instance halo (``dbBox_create`` on the macro) was also
tried, and the placer ignored it (545 cells inside).

We dropped the blockages. The global placement stage now ends with
``detailed_placement``, which moves the cells out of the cut rows, so that the
database CI checks is legal and keeps every halo clear.

.. list-table::
   :header-rows: 1

   * - Variant
     - Global placement
     - Cells inside a halo
   * - cut rows only
     - converged
     - 369 before legalization, 0 after
   * - cut rows and hard blockages
     - RSZ-2008 (timing-driven) or GPL-0305
     - not reached
   * - cut rows and instance halos
     - converged
     - 545 before legalization
