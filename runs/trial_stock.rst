Trial with the stock clock tree and routing
===========================================

The trial took the placement of 16:43 through the flow's stock clock tree, repair and routing, outside
the repository. It ran to detailed routing and fill cells in under 10 minutes. Its logs and reports were
read for this record; no sign-off was run on it.

Routing violations
------------------

The detailed router left 498 markers, all Metal Spacing:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:ld0_req_ready obstruction:
     bbox = (159.8400, 62.9280) - (159.8880, 62.9520) on Layer M4
   violation type: Metal Spacing
     srcs: net:_07124_ inst:u_data.way1_bank0.u_macro
     bbox = (42.0160, 22.7040) - (42.0400, 22.7520) on Layer M4

Counted by place, 490 lie at the port pins on the notch edges (265 on M4 at x = 159.84 along the
east-facing edge, the rest on M5 along the north-facing edge) and 8 at the data macros, one where each
upper bank abuts the bank below it. None lay along the macros' pin edges otherwise.

Both have one cause. The technology LEF asks 72 nm between a wire and metal wider than 25 nm, and the
router counts an obstruction as wide metal. The notch obstruction on M4 and M5 stood one pitch (48 nm)
off the notch edge, where the pins end. The lowest pin of an upper bank lies 48 nm above its edge, so
with abutted banks it stood 48 nm from the lower bank's M4 obstruction.

Global routing
--------------

.. code-block:: text

   M6              406893        225695           55.47%             3 /  0 / 1435

The first routes overflowed by 67,578 tracks, and the tightest spot, at (171.0, 55.9) um, was at 111% of
what detailed routing can fill. The overflow came down to 939 only after 30 extra iterations and two
incremental passes. Of the 1,769 congested gcells in the final report, 1,080 form a column at x = 160
to 180 um from the south edge up to the notch: the entrance to the leg, where tag copy 1 closes M2 to M4
over 28 um of the 59 um height. A count of the nets that span x = 165 to 175 um on the placement gave
1,091, most of them the pins of the way-3 banks and of tag copy 1.

Clock tree and hold
-------------------

Hold repair after the stock tree started from a worst hold slack of -364.5 ps (TNS -295,235 ps over 1,952
endpoints) and stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 1952 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9185 hold buffers.

Global-route repair added another 1,839 hold buffers, so that 10,989 of the 52,694 cells after global
routing were hold buffers.

==========================================  ===========
Figure (trial, after global routing)        Value
==========================================  ===========
Setup WNS / TNS (slow corner)               -12.7 ps / -281 ps
Worst hold (report_checks -path_delay min)  -0.84 ps
Overflow, first routes / final              67,578 / 939
Router markers after detailed routing       498
Standard cells / their area                 52,694 / 7,079 um2
==========================================  ===========

The fixes went into the runs recorded as clock_tree and global_route.
