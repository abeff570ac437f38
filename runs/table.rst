=================
Calella-RMC Runs
=================

1. Layout Runs
==============

The table lists the layout runs of both levels that decided something, with
the record that describes each. Setup is at SS aged and hold at FF, both in
the flow's own mode. Overflow is that of global routing over the adjusted
capacity (tracks on gcell edges). DRC counts the router's violations after
detailed routing. Area is the design area with all macros (um2), as the flow
reports it at the stage reached, and the standard-cell area of the top is
given in the records.

=====  ======  ==========  ==========  ===========  =========  ==========  =====  =======  ======
Run    Level   Record      Stage       WNS (ps)     TNS (ps)   Hold (ps)   Over-  DRC      Area
                                                                           flow
=====  ======  ==========  ==========  ===========  =========  ==========  =====  =======  ======
t00    top     01          place       -547.9       -21,123    not timed   n/a    n/a      220267
t01    top     01          place       -135.2       -2,001     not timed   n/a    n/a      220267
t02    top     02          cts         -114.3       -33,553    +6.7        n/a    n/a      220303
t03    top     02, 03      grt         +10.5        0          +15.1       145    n/a      220734
s01    slice   04          final       +9.8         0          not read    n/r    0        n/r
s02    slice   04          final       +32.0        0          not read    n/r    0        30532
s03    slice   04          final       +36.7        0          +12.2       n/r    0        30732
s04    slice   04          final       +28.2        0          +13.4       10     0        30745
t05    top     05          final       +19.8        0          +13.5       211    3        220566
t06    top     06, 07      final       +23.0        0          +13.5       291    0        220425
t07    top     07          final       +6.7         0          +14.5       114    0        220405
t08    top     07          final       +14.3        0          +11.7       81     0        220378
t09    top     07          final       +19.4        0          +9.6        83     0        220407
s05    slice   08          final       +14.9        0          +12.4       11     0        30762
t11    top     08          final       +5.0         0          +12.5       93     0        220414
t12    top     09          final       +5.0         0          +12.5       93     0        220414
t13    top     09          final       +47.7        0          +12.3       91     0        220414
s06    slice   10          final       +10.0        0          +13.0       32     0        30801
t14    top     10          final       +34.0        0          n/r         149    0        n/r
t15    top     10          final       +23.9        0          n/r         156    0        n/r
t16    top     10          final       +18.1        0          +9.4        81     0        220564
s07    slice   14          final       +21.1        0          +11.8       2      0        30836
t17    top     14          final       +21.2        0          +11.9       0      0        211506
s08    slice   14          final       +35.8        0          +10.8       0      0        n/r
t18    top     14          final       +10.6        0          +10.5       0      0        n/r
s09    slice   14, 15      final       +14.3        0          +12.0       1      0        30930
t19    top     14, 15      final       +13.8        0          +14.3       0      0        211529
s10    slice   19          final       +25.1        0          +11.8       0      0        30927
t20    top     19          final       +29.5        0          +10.4       0      0        211423
e01    top     20          ECO final   +4.7         0          +12.7       n/a    0        211423
s11    slice   21          final       +17.9        0          +11.5       0      0        30926
t21    top     21          final       +13.6        0          +14.1       0      0        211452
e02    top     21          ECO final   +13.6        0          +14.1       n/a    0        211452
t22    top     22          final       +13.7        0          +13.3       0      0        211493
e03    top     22          ECO final   +13.7        0          +13.3       n/a    0        211493
t23    top     23          final       +1.7         0          +13.3       0      0        211493
e04    top     23          ECO final   +1.7         0          +13.3       n/a    0        211493
t24    top     24          final       +10.7        0          +11.2       0      0        211502
e05    top     24          ECO final   +10.7        0          +11.2       n/a    0        211502
t25    top     25          final       +8.1         0          +11.2       0      0        211502
e06    top     25          ECO final   +8.1         0          +11.2       n/a    0        211502
=====  ======  ==========  ==========  ===========  =========  ==========  =====  =======  ======

Run t00 is the placement that the records start from, and s01 the slice as it
was first routed. Runs s07 and t17 have the outlines sized at 62 %, and s08
and t18 add the idle-power clock gates and three sites of cell padding in the
slice, which left 53 % SLVT. Runs s09 and t19 are the layouts of releases
1.0 and 1.1: the release run of commit 61e2da6 rebuilt them from an empty
build folder, and they equal those of commit c1b91d4, the first commit with
the slice's final placement settings. Runs s10 and t20 add the spare cells
and remove the dead tie cells, with the top's own scan_in chains timed
against the event budget in the flow. Run e01 is the metal-only ECO of t20,
whose figures come from the flow's final report of the variant ``eco``. Runs s11 and t21 are the layouts of release 1.3, with threshold
recovery after detailed routing at both levels and the top's port hold
repaired again after the global-route repair; their hold figure is the
flow's, from the recovery step's log. Run e02 is the ECO stage on t21, which
left the layout unchanged. Runs t23 and e04 are the layouts of release
1.5, whose input hold trim after detailed routing moved 19 cells on input
paths one threshold up; the flow's own setup figure is that of the
``rtx_ready`` path into ``count_retransmit``, which sign-off times at
+8.8 ps. Runs t24 and e05 are the layouts of release 1.6, with clock
buffers of their own for the three clock-net loads that the tree left far
from their leaf; the ECO e05 used no spare, and its router pass rerouted
20 nets of t24. A first layout with a lower clock slew target (t24a in
``runs/24_release_1_6.rst``) was stopped after detailed routing with
-58.8 ps of setup and is not listed. Runs t25 and e06 are the layouts of
release 1.7, whose input hold trim judges each input by the flat figure
with the reference offset measured on the layout: it moved 18 cells one
threshold up (8 on t24) and spent setup at ``rtx_ready`` down to its 8 ps
floor; their wires are those of t24 and e05. The top's area is smaller from t17 on because the
four slices in it, counted as macros, shrank by 2,298 um2 each. n/a marks a
figure that the stage does not have, and n/r one that was not recorded.
