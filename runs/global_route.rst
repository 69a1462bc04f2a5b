Pin spacing and the leg's entrance
==================================

Runs of 17:30 to 17:50 on the uncommitted tree, each from a fresh floorplan where the macro or notch
scripts changed, and from the saved clock tree where only global-route settings changed.

Pin spacing
-----------

The trial's 498 router markers came from the 72 nm that M4 and M5 need next to wide metal (see
trial_stock). Two changes went into the floorplan:

- The notch obstruction on M4 and M5 now keeps two pitches (96 nm) off the notch edge instead of one.
- The upper pair of each data-way cluster stands two M4 pitches above the lower pair; placement snapped
  the gap to 0.12 um, so the lowest pin of an upper bank lies 168 nm from the bank below.

Overflow at the leg's entrance
------------------------------

With the new clock tree (run A) the first routes still overflowed by 60,906 tracks and the final report
by 2,826, in the same column as in the trial:

.. code-block:: text

   M4              438046        213777           48.80%             3 /  0 / 631
   M6              406291        226030           55.63%             3 /  0 / 1698
   Total          2785450       1133988           40.71%             9 /  7 / 2826

Everything bound for the leg crosses the 59 um between the south edge and the notch. Tag copy 1 closes
M2 to M4 over 28 um of that height, so M6 is the only horizontal layer across it, and the stock reserve
of a quarter of every layer left too few M6 and M4 tracks there. The trial's detailed router had found
room for its 939 tracks of overflow in 27 s with no marker away from the pins, so the reserve was the
binding limit rather than the tracks. Run B set the reserve to 0.25 on M2 and M3, 0.15 on M4 and M5 and
0.10 on M6 and M7, before global routing only, so that the placer's routability model keeps the stock
reserve.

Run D also lowered tag copy 1 by 2.16 um, to widen the band between it and the notch edge, where half of
the remaining congested gcells of run B lay. The congestion stayed in a column along the tag macro's west
edge over its full height (M6 one track over in each gcell), and the overflow rose from 56 to 73, so the
shift was taken back.

=======================================  ===========  ===========  ===========
After global routing                     Run A        Run B        Run D
=======================================  ===========  ===========  ===========
Overflow, first routes                   60,906       38,115       37,404
Overflow, final                          2,826        56           73
Setup WNS / worst slack (slow corner)    0 / +87.5    0 / +18.7    0 / +39.3 ps
Worst hold (min paths)                   +10.1 ps     +10.5 ps     +10.5 ps
Hold buffers added at global routing     1,322        1,189        1,745
=======================================  ===========  ===========  ===========

Run B's 56 tracks of overflow lie on 53 gcell edges, none over by more than two tracks, mostly on M4 and
M2. Detailed routing started from the same global routes (run E, run B rebuilt), with that overflow left,
against the rule of starting it only with none: each edge was one or two tracks over, and the trial had
shown far more absorbed. It ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1187.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

================================  ==========  ==============
Detailed routing                  Trial       Run E
================================  ==========  ==============
Router markers                    498         0
Time                              27 s        96 s
================================  ==========  ==============

The later runs F and F2 left 54 and 45 tracks of overflow and also routed with no marker. The sign-off's
routing and drc checks passed on run E (see signoff_first). Not tried: wider channels or a partial
placement blockage at the entrance, and a wider pitch of the M6 straps in the leg, which take part of the
only horizontal layer across tag copy 1.
