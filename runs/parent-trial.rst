Trial read of the views by a parent
===================================

Run parent-trial-1 built the hand-off views from the signed-off layout of run
signoff-3 (final DEF with SHA-256 ``96385897b79f...``) and read them as a
parent would. It ran on commit ``b2a03e8`` with the view scripts of this
record not yet committed, so every header names commit
``b2a03e8f7fa2-dirty``. The final layout was taken as built:

.. code-block:: text

   make -o build/final/ascoli_rnnt.odb -j3 views check-plain-sdc VIEW_THREADS=1 RUN_NAME=parent-trial-1
   make -o build/final/ascoli_rnnt.odb parent-trial VIEW_THREADS=4 RUN_NAME=parent-trial-1 \
       SIGNOFF_REPORTS=<sign-off output folder of signoff-3>

The views took 7 minutes and the trial 1.5 minutes.

Abstract
--------

Before this run the LEF obstructed every layer over the whole block, the
keep-out included, so no parent could use the square. The abstract now
takes the square from the layout's routing obstructions and cuts it out of
the obstructions on M1 to M4 and on the implant layers:

.. code-block:: text

   [INFO FLW-0914] keep-out 120.248 101.580 145.248 126.580 um, open up to M4
   abstract: wrote build/views/ascoli_rnnt.lef, keep-out open on LVTN LVTP M1 M2 M3 M4

The stand-in parent (``integration/trial``) places the square independently,
from the LEF's size and the specification's 25 um at 40% and 55%, and checks
that the obstructions on M1 to M4 leave exactly that square open and that M5
to M9 stay covered. It checks every pin against the edges of
*Ascoli-RNNT interface*, places the block in a die with a 21.6 um margin and
four kit cells in the square (a TIEHIx1 and three BUFx2 in a chain), places
the parent's pins and routes all 418 nets:

.. code-block:: text

   trial: M1 has 4 obstructions around the keep-out
   trial: block pins by edge: north 135 south 20 west 260
   trial: 0 routing violations
   trial: 418 of 418 nets routed
   trial: net site_tie routed on M1 M2 M3 inside the keep-out
   trial: floorplan and routing PASS

The same script was seen to fail on the LEF of the earlier views, where the
square is covered and global routing stops, and on a copy of the new LEF
with ``enc_valid`` moved to the north edge:

.. code-block:: text

   trial: FAIL M1 obstruction 0 0 331869 207418 overlaps the keep-out
   trial: FAIL global routing stopped: GRT-0116
   trial: FAIL pin enc_valid is on the north edge, the interface puts it west

A copy of the parent with a fourth net, from the last cell in the square to
a parent pin, failed global routing with GRT-0116 as well. The square is
closed on M1 to M4 and covered on M5 to M9, so the site cannot be wired out
through this abstract.

Plain constraints
-----------------

The handed-off constraints were copies of the project's, which source the
sign-off command's procedure for the mean clock arrival. The plain files
give every port delay as a number, one file for each mode and corner. The layout tool was first used to
measure them, but it reads a reference pin at an output from the early
arrival and with a reconvergence credit, where the sign-off timer takes the
late arrival for a ``-max`` check and gives no credit. Its output slacks were
about 40 ps away from sign-off's (``sym_valid`` 119.8 ps against 157.8 ps
at the slow corner), so the numbers are measured in OpenROAD.

A first shift-mode session picked another reference register than the
functional one and left 5 of the 8 scan inputs and 5 of the 8 scan outputs
untimed. The kit's clock gate passes no clock in OpenSTA once its test
enable is held at 1. The sessions now read a run-time copy of the sequential
libraries without that condition, as sign-off does, and the shift files get
the functional reference registers with every scan port timed. The Liberty
views came out unchanged by the copy, apart from their headers.

``make check-plain-sdc`` compared each plain file, read in OpenSTA with the
handed-off netlist and SPEF, with the project's constraints in OpenROAD:

.. code-block:: text

   check plain sdc: 983 figures compared, largest difference 0.001 ps
   check plain sdc: PASS build/views/func_slow.sdc

All six files passed the same way. The check failed on a slow file with one
``enc_valid`` delay moved by 5 ps, and on the project's own functional SDC,
which brings in that procedure and read in OpenSTA gives other reference
registers (951 failures).

A session with sign-off's own parasitics picked sign-off's reference
registers, up to 2 ps later than with the handed-off SPEF, and reproduced
sign-off's slow-corner output slacks to 0.001 ps. With the handed-off SPEF
the output slacks are -14.8 to +8.1 ps from sign-off's at the slow corner and
within 7 ps at the fast one, from the difference in extraction alone.

Timing through the views
------------------------

The parent times the block's ports in OpenSTA through each corner's Liberty
view, with the boundary of the corner's plain file. Every delay of a
budgeted port came out as the interface's budget plus one clock arrival per
clock and side, for instance 279.782 ps (``clk``, ``-max``) and 237.041 ps
(``clk``, ``-min``) at the slow corner.

The first timing left out the plain file's 5% derates, on the belief that the
views held them. Inputs matched, but every output arrival was about 5% early
(``sym_valid`` 484.1 ps through the view against 507.9 ps in the block). The
views' setup and hold arcs hold the OCV, while their clock-to-output arcs are
nominal. With the derates kept:

.. list-table:: Budgeted ports, parent less the block in the layout tool
   :header-rows: 1

   * - Corner
     - Figure
     - Within 2 ps
     - 2 to 5 ps
     - Over 5 ps
     - Largest (ps)
   * - slow
     - setup slack
     - 307
     - 78
     - 1
     - -5.9 (``ahb_hwrite``)
   * - slow
     - hold slack
     - 338
     - 48
     - 0
     - +5.0 (``enc_data[241]``)
   * - slow
     - output arrival, late
     - 37
     - 32
     - 0
     - +2.8 (``ahb_hrdata[28]``)
   * - slow
     - output arrival, early
     - 69
     - 0
     - 0
     - +1.8 (``ahb_hrdata[23]``)
   * - fast
     - setup slack
     - 287
     - 99
     - 0
     - -4.4 (``enc_data[241]``)
   * - fast
     - hold slack
     - 335
     - 51
     - 0
     - +3.9 (``enc_data[241]``)

At the typical corner the largest differences were -5.2 ps (setup) and
+4.4 ps (hold). Against the block in the sign-off
timer the largest differences grow to -10.6 ps (setup, ``ahb_hwdata[0]``)
and -6.5 ps (hold, ``ahb_hready``) at the slow corner, because the two timers
compute a few heavily loaded input nets apart (``ahb_hwdata[0]`` has 892.8 ps
in the layout tool and 902.2 ps in OpenROAD). The views are written by the
layout tool, and they are pessimistic in every such case.

.. list-table:: Chosen ports at the slow corner (ps)
   :header-rows: 1

   * - Port
     - Figure
     - Parent
     - Layout tool
     - Sign-off timer
     - Sign-off
   * - ``enc_valid``
     - setup slack
     - 158.5
     - 158.4
     - 158.8
     - 160.9
   * - ``enc_valid``
     - hold slack
     - 48.7
     - 48.9
     - 48.9
     - 48.4
   * - ``sym_ready``
     - setup slack
     - 54.8
     - 54.8
     - 59.5
     - 60.1
   * - ``sym_valid``
     - setup slack
     - 153.2
     - 153.6
     - 153.6
     - 157.8
   * - ``sym_valid``
     - clock to output, late
     - 508.3
     - 507.9
     - 507.9
     -
   * - ``ahb_hrdata[0]``
     - setup slack
     - 865.1
     - 867.2
     - 867.2
     - 882.1
   * - ``ahb_hrdata[0]``
     - clock to output, late
     - 493.3
     - 491.2
     - 491.2
     -
   * - ``hresetn``
     - hold slack
     - 109.0
     - 110.0
     - 109.9
     - 112.7

The sign-off column comes from the timing tables of run signoff-3, whose
parasitics differ as described above. It gives an input only where that
input starts the worst path to some endpoint.

Not checked
-----------

- The parent had no power grid, so the supply of the block's M9 pins and of
  the cells in the square was not wired.
- Shift mode was not timed at the parent, because there is no Liberty view
  of it. The shift plain files were checked on the block only.
- ``rst_n``, ``scan_*``, ``scan_en``, ``test_mode`` and the clock ports were
  left out of the comparison. ``rst_n`` carries a path exception that the
  views do not hold.
- The parent's ports are the block's own, driven and loaded as in the
  block's constraints. No real neighbour, chip clock tree or GDS merge was
  tried, and the parent's routing was not checked beyond the router's own
  count.
- How the site's signals and supply leave the square is still open.

Run parent-trial-2: the monitor corridor
----------------------------------------

Parent-trial-1 showed that no net of the site could leave the square: the
block surrounded it below M5 and covered it above, and a net from a cell in
the square to a parent pin stopped global routing (GRT-0116). The block now
keeps a 5 um corridor free on M7 from the square to the north edge, and M5
and M6 free where the corridor crosses the square (route-5). The abstract
opens those boxes too, and the stand-in parent checks every layer against
the openings that the specification gives, adds an output ``site_out`` on
its north edge above the corridor, and checks that each site net stays in
the square and the corridor while it lies inside the block.

Run parent-trial-2 read the views of the signoff-5 build (``make -o
build/final/ascoli_rnnt.odb parent-trial``, with the sign-off tables of
signoff-5):

.. code-block:: text

   trial: corridor 139.248 101.580 144.248 207.418 um in the block
   trial: M5 has 4 obstructions around its opening
   trial: M7 has 3 obstructions around its opening
   trial: M8 has 1 obstructions around its opening
   trial: 0 routing violations
   trial: 419 of 419 nets routed
   trial: net site_out routed on M1 M2 M3 M4 M5 M6 M7, inside the block only in the square and the corridor
   trial: floorplan and routing PASS

The parent's default global router laid ``site_out`` over the block on M3,
where it has no room, rather than climbing to M7 in the corridor, and
stopped with GRT-0116 even with M7 left unobstructed over the whole block.
The trial therefore routes with the CUGR global router, which follows the
corridor. With the LEF of parent-trial-1 the trial fails on every opening
above M4 (``M5 obstruction 0 0 331869 207418 overlaps its opening``).

The port figures through the views, against the block timed in the layout
tool and in the sign-off timer:

.. code-block:: text

   slow  layout tool    setup_slack  within 2 ps 286, 2 to 5 ps 97, over 5 ps 3, largest -6.6 ps (ahb_haddr[15])
   slow  layout tool    hold_slack   within 2 ps 313, 2 to 5 ps 70, over 5 ps 3, largest +5.8 ps (ahb_haddr[15])
   slow  sign-off timer setup_slack  within 2 ps 285, 2 to 5 ps 97, over 5 ps 4, largest -10.1 ps (ahb_hwdata[0])
   slow  sign-off timer hold_slack   within 2 ps 325, 2 to 5 ps 54, over 5 ps 7, largest -9.0 ps (ahb_hwdata[14])
   fast  sign-off timer setup_slack  within 2 ps 279, 2 to 5 ps 107, over 5 ps 0, largest -4.8 ps (enc_data[250])

Against the sign-off tables of signoff-5 the parent read ``enc_valid``'s setup
slack 5.4 ps lower (156.6 against 162.0 ps) and ``sym_data[0]``'s 7.9 ps
higher (197.0 against 189.1 ps). The views rest on the flow's SPEF, and the
sign-off command extracts its own, as for parent-trial-1.

Not checked in this run: the site's supply through the corridor, whose
current is not stated, and everything listed for parent-trial-1 above except
the way out of the square.

Run parent-trial-3: release 2.0's views at both grades
------------------------------------------------------

Run parent-trial-3 read the views of release 2.0's layout, as built by run
signoff-13 on a clean checkout of ``26ba306`` (views equal to the committed
ones), at each grade with that grade's plain constraints and sign-off
tables:

.. code-block:: text

   make -o build/views/MANIFEST -o build/views/inputs.sha256 parent-trial TRIAL_DIR=build/parent-trial-1250 \
       TRIAL_GRADE=1250 SIGNOFF_REPORTS=build/signoff/ascoli_rnnt_1250 VIEW_THREADS=4
   make -o build/views/MANIFEST -o build/views/inputs.sha256 parent-trial TRIAL_DIR=build/parent-trial-1100 \
       TRIAL_GRADE=1100 SIGNOFF_REPORTS=build/signoff/ascoli_rnnt VIEW_THREADS=4

Both ended with the floorplan and routing checks passed, and each took
about four minutes:

.. code-block:: text

   trial: block pins by edge: north 135 south 20 west 260
   trial: 0 routing violations
   trial: 419 of 419 nets routed
   trial: net site_out routed on M1 M2 M3 M4 M5 M6 M7, inside the block only in the square and the corridor
   trial: floorplan and routing PASS

The port figures through the views, parent less the block, over the
budgeted ports (1.25 GHz grade; the 1.1 GHz grade's lines are the same,
since only the period differs and every slack moves by it):

.. code-block:: text

   slow     layout tool    setup_slack  within 2 ps 373, 2 to 5 ps  13, over 5 ps   0, largest -3.6 ps (enc_data[252])
   slow     layout tool    hold_slack   within 2 ps 380, 2 to 5 ps   6, over 5 ps   0, largest +3.5 ps (enc_data[252])
   slow     sign-off timer setup_slack  within 2 ps 372, 2 to 5 ps  14, over 5 ps   0, largest -3.8 ps (enc_data[252])
   slow     sign-off timer hold_slack   within 2 ps 375, 2 to 5 ps   7, over 5 ps   4, largest -8.0 ps (ahb_hsel)
   typical  sign-off timer hold_slack   within 2 ps 377, 2 to 5 ps   6, over 5 ps   3, largest -7.0 ps (ahb_htrans[1])
   fast     sign-off timer setup_slack  within 2 ps 380, 2 to 5 ps   6, over 5 ps   0, largest -2.5 ps (enc_data[252])
   fast     sign-off timer hold_slack   within 2 ps 378, 2 to 5 ps   8, over 5 ps   0, largest -3.9 ps (ahb_hsel)

Every output arrival came within 1.9 ps of the block's own. The hold
differences over 5 ps against the sign-off timer are all on the parent's
side, the view being the more pessimistic (``ahb_hsel`` 107.1 ps through
the view, 115.1 ps in the timer). At the slow corner, ``sym_ready``'s setup
slack through the view was 33.8 ps at 0.8 ns and 139.5 ps at 0.909 ns,
against 37.7 ps and 143.4 ps in the sign-off tables of signoff-13.

Not checked in this run: as for parent-trial-1 and parent-trial-2, the
parent had no power grid and did not time shift mode, and the site's supply
through the corridor was not wired.
