Whole sign-off run signoff-2
============================

Run signoff-2 took the routed design of route-2 (RTL of ``f1b64b8``)
through every check of the sign-off command in 54 minutes at six jobs. It
ended SIGNOFF FAIL. Timing, clocks, electrical rules, routing, LVS, the
grid, power and IR drop passed:

.. code-block:: text

   PASS  slack        36 of 36     setup +48.4 ps (SS), hold +8.5 ps (FF)
   PASS  clocks       16 of 16     skew 33 ps, latency 263 ps, slew 25 ps
   PASS  ir            2 of 2      2.07% (14.5 mV)
   PASS  power         4 of 4      105.6 mW, macros 61.8 mW
   PASS  lvs           7 of 7
   PASS  routing       6 of 6      0 router violations

Six checks failed. Each has a cause and a fix:

.. list-table::
   :header-rows: 1

   * - check
     - what it reported
     - cause and fix
   * - gatesim
     - every run failed from an all-ones start, with a word at 2 ns
     - the bench took words before the start-up reset had acted; it now
       takes them only after the reset (bench change, ``34fccf9``)
   * - rtl
     - 48 registers of ``u_logit_unit.logit`` differ from the RTL
     - the logits were written through a variable index that Yosys and
       synthesis built differently for indexes past 127; each group of four
       now decodes its own enable (``34fccf9``)
   * - crossings
     - ``rst_n`` reached the reset register directly through the
       ``test_mode`` bypass
     - the bypass is gone, ``test_mode`` holds the reset register clear, and
       ``rst_n`` reaches only the synchronizer (``34fccf9``)
   * - structure
     - ``ahb_htrans[0]`` is never read
     - listed as unread with its reason: HTRANS[1] alone tells a transfer
       from none
   * - drc
     - 54,485 markers of V6.S.1-2-3, M7.W.2 and M6.W.2
     - via stacks of the power grid at the M9 strap pitch; the grid's
       connections are being reworked
   * - record
     - runs/signoff.csv has no row
     - written by the next whole run with ``--record``

Place-6, on the RTL of ``34fccf9``, reads WNS +24.3 ps (TNS 0) after
placement.
