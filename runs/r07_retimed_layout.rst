r07: retimed layout, timing checks only
=======================================

The layout of r06's fixes (layout SDC, hold margin 15 ps, slew margins) was
checked with ``signoff run --only slack,electrical,clocks``.

Flow: placement −11.8 ps (TNS −57.5 ps); clock tree +5.6 ps, hold +15.0 ps;
global route −3.3 ps; after the ECO setup +15.8 ps, hold +15.0 ps, router
DRC 0; 87,027 placed cells, SLVT 9.0%.

Sign-off: slack 45 of 45 items passed (setup +31.7 ps, hold +11.5 ps);
electrical slew passed; 68 ports still had no buffer; the clock-pin slew at
TT was still 84.7 ps at 58 pins, over the 60 ps limit.
