top-place-1: repeaters left on the slices
=========================================

First placement of ``nickeline_dcn`` (``make place-top``) with the four slices as hardened blocks
from slice-place-4's views. Global placement ended at -2,294 ps with unbuffered wires, and the
detailed placement after ``repair_design`` failed::

    [INFO DPL-0034] Detailed placement failed on the following 67 instances:
    [INFO DPL-0035]  wire15651
    [ERROR DPL-0036] Detailed placement failed.

``repair_design`` places repeaters along each net's Steiner tree, and the trees of the long
feature, tap and configuration nets cross the slices, where the top has no rows. The legalizer's
default reach (500 sites, 100 rows, about 27 um) is less than half a slice's width. The stage
now allows 1,000 sites and 400 rows.

Nothing else was measured on this run.
