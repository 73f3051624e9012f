Mutation checks of the repaired RTL before its last cases
=========================================================

``signoff run --only lock,design,bench,coverage,mutants,rtl,equiv,structure,crossings,sdc,
constrained,exceptions`` ran on each level of the repaired RTL (commit 58deea2 and after, the
twelve earlier runs). Every level passed its bars, and these mutants of the new logic
survived:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Outcome
   * - estimator
     - 31: the tag's window taken as over at once
     - caught by ``tag_rules``, scenario ``join_dropped``
   * - estimator
     - 16: bit 1 of link 2's tag view stuck at 0 where an owed end is recognised
     - caught by ``owed_end``
   * - lane
     - 14: the dropped flag stuck at 0
     - caught by ``member_dropped``
   * - top
     - 3, 7, 25, 30, 90
     - not answered by a test: 3 assigns the value it already has, 7 sets lane 0's started
       bit of a record whose word lane 0 always started, 25 skips the lambda table's reset,
       which every opening overwrites before use, 30 changes a saturation compare only inside
       a band that no value reaches; 90 lets a held end update the record again with the
       same fields. These are argued here only; they survive in run ``signoff-f1`` as listed
       in its excerpt.

Each caught mutant was checked by hand on a copy of the RTL with the change: the run fails
in its scenario and passes without it (commit 11eeb7c).
