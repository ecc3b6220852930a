Committed views and their rebuild check
=======================================

The abstract, the Liberty views, the plain constraints and the manifest are
now committed under ``views/``, and the sign-off compares each committed view
with the one just built. Until this change every view named its run and
commit in its header, so two builds of one layout never compared equal. The
run and the commit now stand only in the manifest, and the tool's own stamp
is dropped from the abstract and the Liberty views.

All runs below used the routed layout of run route-5 (release 1.0), copied
into the build folder (final database SHA-256 ``584a3ac6...``, final DEF
``4afe7655...``). No layout stage was run again, except the final stage in
run final-1.

Runs views-1 and views-2
------------------------

Run views-1 built the views at commit ``02a1ae2`` in 6.5 minutes, and
``make update-views`` copied its eleven files into ``views/`` (commit
``b9af4f5``):

.. code-block:: text

   make -o build/final/ascoli_rnnt.odb -j2 views RUN_NAME=views-1 VIEW_THREADS=4
   make -o build/final/ascoli_rnnt.odb -o build/views/inputs.sha256 update-views

Below their headers, the abstract, the three Liberty views and the six plain
constraint files are equal to release 1.0's views of the same layout, which
run parent-trial-2 read.

Run views-2 removed ``build/views`` and ``build/views-work``, built the views
again at commit ``9b50ecd`` (6 minutes) and ran the rebuild check alone. The
two manifests differ only in the line that names the run and the commit.
Every checksum, the GDS's included, is equal, since both builds copied the
same final files.

.. code-block:: text

   signoff run signoff/ascoli_rnnt.toml --only rebuilt --out build/signoff-rebuilt -v
   PASS  rebuilt      10 of 10 items passed, 2 s
           pass views/ascoli_rnnt.lef: equals build/views/ascoli_rnnt.lef
           pass views/ascoli_rnnt_slow.lib: 0 entries differ from build/views/ascoli_rnnt_slow.lib
           pass views/func_slow.sdc: equals build/views/func_slow.sdc
           (and the seven other views)

The check was then run once on a committed view altered by hand. The
``-max`` input delay of ``enc_valid`` in ``views/func_slow.sdc`` was raised
from 641.5971 to 651.5971 ps. The change was not committed and was reverted
after the run:

.. code-block:: text

   FAIL  rebuilt      9 of 10 items passed, 2 s
           fail views/func_slow.sdc: differs from build/views/func_slow.sdc

Views not compared
------------------

.. list-table::
   :header-rows: 1

   * - View
     - Reason
   * - ``MANIFEST``
     - Names the run and the commit, and holds the GDS's checksum
   * - GDS
     - Not committed. Its library and structure records carry the date of the
       final stage.
   * - SPEF, netlist
     - Not committed. The manifest holds their checksums.

Abstract check
--------------

``views/release-1.0/ascoli_rnnt.lef`` is the abstract of release 1.0. Its
body equals both release 1.0's abstract of this layout and the one that
views-1 built. ``make check-abstract`` passed on the abstract of views-2:

.. code-block:: text

   check abstract: reference views/release-1.0/ascoli_rnnt.lef, macro ascoli_rnnt, 417 pins, 37 obstruction boxes
   check abstract: built build/views/ascoli_rnnt.lef, macro ascoli_rnnt, 417 pins, 37 obstruction boxes
   check abstract: compared 417 pins
   check abstract: compared the obstructions on 11 layers
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of views/release-1.0/ascoli_rnnt.lef

A copy with ``enc_data[0]`` moved 0.216 um up the west edge failed:

.. code-block:: text

   make check-abstract CHECKED_ABSTRACT=<copy>/moved_pin.lef
   check abstract: differs: pin enc_data[0] on M4: 0.000 53.952 0.084 53.976 is missing
   check abstract: differs: pin enc_data[0] on M4: 0.000 54.168 0.084 54.192 is new
   check abstract: FAIL 2 differences between <copy>/moved_pin.lef and views/release-1.0/ascoli_rnnt.lef

The script also failed, as it must, on a missing file, on a pin with an
``ANTENNADIFFAREA`` statement (``line 812: cannot read``), on an abstract cut
off inside a pin, and on a copy without the M6 obstruction (four boxes
missing).

Run final-1
-----------

The layout flow's final report ran the power grid analysis with the flow's
default sources and power, and its log contradicted the sign-off's 2.38% at
SS. Setting it up as the sign-off does would need the workload's activity
from the testbench and the macros' stated power, which the layout flow does
not have, so the analysis is now turned off (``PWR_NETS_VOLTAGES`` and
``GND_NETS_VOLTAGES`` set empty in ``flow/config_route.mk``, commit
``8f333d5``). Run final-1 ran the final report and the GDS merge again on the
routed database of route-5, in a scratch work folder:

.. list-table::
   :header-rows: 1

   * - Final report
     - route-5
     - final-1
   * - VDD
     - ``Percentage drop  : 21.21 %``
     - ``IR drop analysis for power nets is skipped``
   * - VSS
     - ``Percentage drop  : 26.43 %``
     - ``IR drop analysis for ground nets is skipped``
   * - Timing
     - setup +46.5 ps, hold +9.7 ps
     - setup +46.5 ps, hold +9.7 ps

The final DEF, netlist and SPEF of final-1 are equal byte for byte to
route-5's. Its GDS differs only in the dates of its 127 library and structure
records.

Not run: the layout flow before the final stage, the whole sign-off,
``make check-plain-sdc`` and ``make parent-trial`` on the new views, whose
bodies are those of release 1.0's views.

Release 1.1's abstract (runs route-7, route-8 and views-3)
----------------------------------------------------------

Release 1.1 must drop in where release 1.0 stood, so ``make check-abstract``
compared the abstract of each 1.1 layout with release 1.0's
(``views/release-1.0/ascoli_rnnt.lef``).

On route-7 (commit ``5ca41fa``) the check failed. The pin placer had placed
the north and south pins from the new placement, and 144 of them had moved:

.. code-block:: text

   check abstract: differs: pin sym_valid on M5: 98.880 207.334 98.904 207.418 is missing
   check abstract: differs: pin sym_valid on M5: 119.040 207.334 119.064 207.418 is new
   check abstract: differs: pin test_mode on M5: 98.400 0.000 98.424 0.084 is missing
   check abstract: differs: pin test_mode on M5: 118.368 0.000 118.392 0.084 is new
   check abstract: FAIL 288 differences between build/views/ascoli_rnnt.lef and views/release-1.0/ascoli_rnnt.lef

The pin script now places the 155 north and south pins where release 1.0's
abstract has them (commit ``47271b0``), and the west pins keep their
derived places, which were already equal. On route-8, the layout rebuilt
with that script, the check passed:

.. code-block:: text

   check abstract: compared 417 pins
   check abstract: compared the obstructions on 11 layers
   check abstract: PASS pins and obstructions of build/views/ascoli_rnnt.lef equal those of views/release-1.0/ascoli_rnnt.lef

Run views-3 built every view of route-8 (8 minutes; its manifest named it
views-2 by a slip of the run name) and copied them into ``views/``. The
abstract came out equal to release 1.0's in full, not only in its pins and
openings. The Liberty views and the plain constraints follow the new layout.

Run views-4 built every view of route-9, the layout of release 1.1, after the
flat vectors of commit ``d12cd46`` (7 minutes), and ``make update-views``
copied them into ``views/``. The abstract check passed again, and the
abstract is again equal to release 1.0's in full.

The committed manifest is now the one of the release run signoff-9, which
names that run and commit ``eb56129`` and holds the checksum of the GDS that
is handed over.
