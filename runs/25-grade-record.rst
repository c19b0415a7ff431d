.. ----------------------------------------------------------------------------
.. 25-grade-record.rst  Figures of the grade recorded
.. ----------------------------------------------------------------------------

==============================================
Run 25: the grade's figures recorded
==============================================

Run 25 ran ``signoff run signoff/parakou_jc_1g26.toml --record -j 12`` on
the layout of run 23, after the pending list had gained the two rows of
the ``status`` run on the netlists (commit e3ae172), in 19 minutes 35 s.
It wrote the grade's 18 figures to ``runs/signoff.csv``, against which the
``record`` check of every later run compares. The verdict was

::

   SIGNOFF OPEN parakou_jc_1g26 (not signed off): 25 passed; open: bench,
   coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels,
   faults, record

Every figure equalled run 24's: setup +5.235 ps and hold +6.578 ps, power
68.30 mW, 52,021 synthesized cells, 8,655.2 um2 of cells and 232,720 um of
wire. Nothing else was run.
