Plain constraints in a fixed order, and views per speed grade
=============================================================

Every run below read release 1.1's final layout, copied into the build
folder (final database SHA-256 ``f4f3cd0d...``, final DEF ``af6aee59...``,
the sources named in the manifest of release 1.1's views). No layout stage
was run. The views built here are not committed, because release 2.0 gets
its own layout.

Derates of the two SRAMs in either order
----------------------------------------

The timer writes the derates of the two SRAM macros in the order of its own
table of cells, which changes from one session to the next. Release 1.1's
committed views show it. The typical corner's files list
``fakeram7_64x256`` first, and the slow and fast corners' files list
``fakeram7_256x256`` first. In run signoff-11 the rebuilt check failed on
``func_fast.sdc`` and ``shift_fast.sdc`` for this reason alone.

``flow/plain_sdc.tcl`` now joins the statements that run over several lines,
then sorts each run of statements of one command by the objects that they
name and then by their text (commit ``f846122``). Comments and the order of
the commands stay as the timer wrote them. The reference registers in the
header are sorted by clock and pin. Sorted this way, the six committed files
of release 1.1 give the SRAM derates in one order at every corner, and the
1.1 GHz grade's files of run views-5 hold exactly the lines of release 1.1's
committed files, the title line aside.

Views per speed grade
---------------------

``make views`` now writes the plain constraints of each grade, mode and
corner into ``build/views/grade_1100/`` and ``build/views/grade_1250/``, and
the abstract and the Liberty views once (commits ``7f841dc`` and
``ec86dae``). ``make check-plain-sdc`` checks both grades, and
``check-plain-sdc-1100`` and ``check-plain-sdc-1250`` one each.
``make update-views`` removes the committed views, release 1.0's abstract
aside, and copies the new set, with the per-grade folders, into ``views/``.
It was run once and then reverted. ``signoff/ascoli_rnnt.toml`` and
``signoff/ascoli_rnnt_1250.toml`` then both passed the rebuilt check (runs
signoff-rebuilt-3 and -4, 10 of 10 items each).

The functional files of the two grades differ in the period and setup
uncertainty of ``clk``, in the scan ports' delays (40% of the period) and in
the bounds on the crossings and on ``rst_n`` (one period). The port budgets
and the reference arrivals are equal. The shift files of the two grades are
equal below their title.

The Liberty views do not depend on the period, but the minimum period of
``clk`` holds the setup uncertainty. Run models-1 wrote the three views at
the 1.1 GHz grade with the same script and compared them with those of
views-5, written at 1.25 GHz. Only that attribute differed, by the 3.3 ps
between the two uncertainties. The views written at 1.1 GHz equal release
1.1's committed views byte for byte. The views are now always written at
the 1.25 GHz grade.

.. list-table:: Minimum period of ``clk`` in the Liberty views (ps)
   :header-rows: 1

   * - Corner
     - 1.1 GHz grade
     - 1.25 GHz grade
   * - slow
     - 838.32
     - 835.02
   * - typical
     - 596.50
     - 593.20
   * - fast
     - 466.02
     - 462.72

Runs views-5 and views-6
------------------------

Run views-5 built every view at commit ``7f841dc`` in 29.7 minutes, and run
views-6 built them again from empty ``build/views`` and ``build/views-work``
folders at commit ``7a91ed3`` in 29.1 minutes, one session at a time with
four threads each. Each plain constraint file took 2.3 to 2.7 minutes, the
abstract and the three Liberty views 40 s together. The abstract, the three
Liberty views and the twelve plain constraint files of the two runs are
equal byte for byte. The manifests differ only in the line that names the
run and the commit.

.. code-block:: text

   make -o build/final/ascoli_rnnt.odb views RUN_NAME=views-5 VIEW_THREADS=4
   make -o build/final/ascoli_rnnt.odb views RUN_NAME=views-6 VIEW_THREADS=4

Runs signoff-rebuilt-1 and -2
-----------------------------

A scratch configuration in the build folder included
``signoff/ascoli_rnnt.limits.toml`` and ``signoff/ascoli_rnnt.common.toml``,
and its four ``[[rebuilt]]`` entries compared a scratch copy of the views of
views-5 with the build of views-6. In the copy's
``grade_1100/func_fast.sdc`` the derates of ``fakeram7_256x256`` were moved
ahead of those of ``fakeram7_64x256``, as release 1.1's builds had them.
The check failed on that file alone:

.. code-block:: text

   signoff run <scratch> --only rebuilt --out build/signoff-rebuilt-1 -v
   FAIL  rebuilt      15 of 16 items passed, 2 s
           fail build/rebuilt-committed/grade_1100/func_fast.sdc: differs from build/views/grade_1100/func_fast.sdc
           pass build/rebuilt-committed/grade_1100/func_slow.sdc: equals build/views/grade_1100/func_slow.sdc

With the two lines restored it passed:

.. code-block:: text

   signoff run <scratch> --only rebuilt --out build/signoff-rebuilt-2 -v
   PASS  rebuilt      16 of 16 items passed, 2 s

Run plain-check-1
-----------------

``make check-plain-sdc`` on the views of views-6 passed every file of both
grades in 15.6 minutes. Each file compared 983 figures with the project's
constraints at its grade, with a largest difference of 0.001 ps in
functional mode and 0.009 ps in shift mode. The 1.25 GHz grade's slow file,
read against the 1.1 GHz grade's figures, failed as it must:

.. code-block:: text

   check plain sdc: FAIL enc_data[0] setup_slack is 205.001 ps here and 310.700 ps under the project's constraints
   check plain sdc: 983 figures compared, largest difference 109.000 ps
   check plain sdc: FAIL build/views/grade_1250/func_slow.sdc (312 failures)

Not run and open
----------------

- The committed views are still release 1.1's, with the plain constraints
  at the top of ``views/``. Until release 2.0's views are committed, the
  rebuilt check of both configurations fails on the missing
  ``views/grade_*/`` files (run signoff-rebuilt-5).
- ``make parent-trial`` was not run. It now reads the plain constraints of
  ``TRIAL_GRADE`` (1100 by default).
- Release 1.1's layout misses the 1.25 GHz grade. Its plain constraints of
  that grade served only to test the build.
