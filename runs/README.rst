.. ===========================================================================
.. README.rst    Run table and run records
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table below
lists every run with the stage it reached and its figures at the slow corner
(SS, 0.63 V, 100 C) in func mode. Timing before the clock tree is with ideal
clocks and estimated parasitics, so it is an estimate. Area is the standard
cell area without macros.

.. table:: Table 1. Runs

   ====== ========= ============ ========= ========= ======== ========= ========= =========== =====================
   Run    Commit    Stage        WNS (ps)  TNS (ns)  Hold     Overflow  DRC       Area (um2)  Record
   ====== ========= ============ ========= ========= ======== ========= ========= =========== =====================
   ====== ========= ============ ========= ========= ======== ========= ========= =========== =====================
