r23: the release 1.2 views in the harness
=========================================

The views of release 1.2 under ``views/spares/`` (written by ``make
spares-views`` in run r20) were read by the harness and by the block-only
top, as corrected in release 1.1.1, against flat timing of the spared layout
that run r20 built from the 1.1 layout of run r17. Commit a186a10, four
threads:

::

   make harness HARNESS_VIEWS=views/spares BLOCK=build/pmud_spares THREADS=4
   make views-top HARNESS_VIEWS=views/spares BLOCK=build/pmud_spares THREADS=4

The harness routed with no violation and no open net on M1 to M7, and both
targets passed. The harness took about a minute, the block-only top a few
seconds more, since it reuses the flat sessions.

Both targets ended with "every pin timed in both, every harness (top)
margin met, and no group better in the views than flat by over 5 ps".

Harness (``comparison.txt``), margins in ps, worst pin in brackets:

.. code-block:: text

   harness comparison of make harness HARNESS_VIEWS=views/spares BLOCK=build/pmud_spares, tolerance 5 ps
   group           pins corner  setup flat (worst pin)        setup harness (worst pin)     hold flat (worst pin)         hold harness (worst pin)      views - flat (setup, hold)
   ahb_* inputs      60 SS      886.8 (ahb_haddr[11])         886.5 (ahb_haddr[11])         53.7 (ahb_hwdata[30])         54.0 (ahb_hwdata[30])         -0.3, +0.3
   ahb_* outputs     34 SS      789.5 (ahb_hrdata[6])         776.3 (ahb_hrdata[6])         121.9 (ahb_hresp)             112.3 (ahb_hresp)             -13.2, -9.6
   bs_* inputs      404 SS      39.5 (bs_data[25])            37.8 (bs_data[23])            42.9 (bs_data[14])            44.3 (bs_data[14])            -1.6, +1.4
   bs_ready           1 SS      74.0 (bs_ready)               62.8 (bs_ready)               85.4 (bs_ready)               76.8 (bs_ready)               -11.2, -8.6
   res_* outputs     65 SS      195.0 (res_data[1])           176.2 (res_data[32])          82.0 (res_data[52])           73.4 (res_data[52])           -18.8, -8.6
   resets             2 SS      603.9 (rst_n)                 852.7 (rst_n)                 none                          none                          +248.8 (not judged), -
   scan_*            57 SS      none                          none                          none                          none                          -, -
   ahb_* inputs      60 FF      1123.4 (ahb_haddr[11])        1123.1 (ahb_haddr[11])        16.8 (ahb_hwdata[30])         17.0 (ahb_hwdata[30])         -0.2, +0.2
   ahb_* outputs     34 FF      1066.8 (ahb_hrdata[6])        1057.8 (ahb_hrdata[6])        56.7 (ahb_hresp)              51.9 (ahb_hresp)              -9.0, -4.9
   bs_* inputs      404 FF      148.5 (bs_data[133])          147.3 (bs_data[133])          14.4 (bs_data[321])           14.6 (bs_data[321])           -1.2, +0.2
   bs_ready           1 FF      165.8 (bs_ready)              159.3 (bs_ready)              40.7 (bs_ready)               36.0 (bs_ready)               -6.6, -4.7
   res_* outputs     65 FF      309.6 (res_data[1])           299.5 (res_data[32])          34.8 (res_data[52])           30.2 (res_data[52])           -10.1, -4.6
   resets             2 FF      706.9 (rst_n)                 853.7 (rst_n)                 none                          none                          +146.8 (not judged), -
   scan_*            57 FF      none                          none                          none                          none                          -, -
   not judged: resets, reset arcs hold the clock insertion, which the block's bound ignores

Block-only top (``comparison_top.txt``):

.. code-block:: text

   harness comparison of make views-top HARNESS_VIEWS=views/spares BLOCK=build/pmud_spares, tolerance 5 ps
   group           pins corner  setup flat (worst pin)        setup top     (worst pin)     hold flat (worst pin)         hold top     (worst pin)      views - flat (setup, hold)
   ahb_* inputs      60 SS      886.8 (ahb_haddr[11])         886.6 (ahb_haddr[11])         53.7 (ahb_hwdata[30])         53.8 (ahb_hwdata[30])         -0.2, +0.1
   ahb_* outputs     34 SS      789.5 (ahb_hrdata[6])         778.1 (ahb_hrdata[6])         121.9 (ahb_hresp)             111.5 (ahb_hresp)             -11.4, -10.4
   bs_* inputs      404 SS      39.5 (bs_data[25])            37.9 (bs_data[23])            42.9 (bs_data[14])            44.8 (bs_data[14])            -1.6, +1.8
   bs_ready           1 SS      74.0 (bs_ready)               64.1 (bs_ready)               85.4 (bs_ready)               76.2 (bs_ready)               -10.0, -9.2
   res_* outputs     65 SS      195.0 (res_data[1])           177.8 (res_data[32])          82.0 (res_data[52])           72.6 (res_data[52])           -17.2, -9.4
   resets             2 SS      603.9 (rst_n)                 848.6 (rst_n)                 none                          none                          +244.7 (not judged), -
   scan_*            57 SS      none                          none                          none                          none                          -, -
   ahb_* inputs      60 FF      1123.4 (ahb_haddr[11])        1123.3 (ahb_haddr[11])        16.8 (ahb_hwdata[30])         16.7 (ahb_hwdata[30])         -0.1, -0.1
   ahb_* outputs     34 FF      1066.8 (ahb_hrdata[6])        1058.5 (ahb_hrdata[6])        56.7 (ahb_hresp)              51.4 (ahb_hresp)              -8.3, -5.3
   bs_* inputs      404 FF      148.5 (bs_data[133])          145.2 (bs_data[151])          14.4 (bs_data[321])           14.3 (bs_data[321])           -3.3, -0.0
   bs_ready           1 FF      165.8 (bs_ready)              159.9 (bs_ready)              40.7 (bs_ready)               35.6 (bs_ready)               -5.9, -5.1
   res_* outputs     65 FF      309.6 (res_data[1])           300.4 (res_data[32])          34.8 (res_data[52])           29.6 (res_data[52])           -9.1, -5.2
   resets             2 FF      706.9 (rst_n)                 851.6 (rst_n)                 none                          none                          +144.7 (not judged), -
   scan_*            57 FF      none                          none                          none                          none                          -, -
   not judged: resets, reset arcs hold the clock insertion, which the block's bound ignores

Against 1.1 (run r18) the views' margins agree within 0.3 ps in every group,
as the spares change no port's path. The flat figures moved by up to 8 ps
on ``bs_ready`` and the ``res_*`` outputs at SS (setup 74.0 against 81.7
and 195.0 against 188.1). The flat sessions take their reference register
as the one whose clock arrives nearest the mean; run r20 saw the spared
layout pick another register for the west inputs' hold, and the clock
reference here is ``u_combine.acc[1][1][19]``. Whether the same change of
register explains these moves was not traced, since the 1.1 harness folder
of r18 is no longer in the build. The views stay within 1.7 ps of flat
timing on inputs and are 4.6 to 18.8 ps more pessimistic on outputs; the resets group is shown
and not judged, as for 1.0 and 1.1.

Not run: the harness with the views written with a traced cause put back
(that failure was shown on 1.0 and 1.1 in run r18, with the same writer).
