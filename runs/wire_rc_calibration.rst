Wire RC against the max-RC extraction
=====================================

The flow estimates wires with the kit's layer values, while sign-off extracts the slow corner with the max-RC rules.
On run L the global-route estimate read -0.652 ns of setup (TNS -2.17 ns) and the placement estimate +0.805 ns, but
the max-RC extraction of the same block after detailed routing read -1.156 ns (TNS -41.31 ns). A study on run L's
``8_grt.odb`` and ``9_route.odb`` compared the three per net, over all 66,055 nets, at 3 threads in a scratch folder.

Per net
-------

=========================  ======  ====================  ==========  ==========  =================
Nets                       Count   Routed over guide     C ratio     R ratio     C over placement
                                   length                                        estimate
=========================  ======  ====================  ==========  ==========  =================
signal, 0 to 20 um         32,653  0.506                 0.551       0.734       1.38
signal, 100 to 300 um      5,141   0.801                 1.058       1.308       1.49
signal, over 300 um        3,094   0.872                 1.116       1.487       1.53
clock                      10,721  0.769                 0.960       1.079       1.25
all                        66,055  0.776                 0.983       1.109       1.44
=========================  ======  ====================  ==========  ==========  =================

The ratios are extraction over global-route estimate unless named otherwise. Guides run about 1.3 times the routed
length, and the max-RC extraction holds 1.27 times the kit's capacitance and 1.43 times its resistance per routed
micron (the rules give met1 and met2 1.665 ohm/um against the kit's 0.893). In total capacitance the two cancel, but
not in resistance (1.49 on nets over 300 um). The placement estimate has about the right length, so its whole gap
is the RC per micron.

Trials of a slow-corner calibration
-----------------------------------

Slow-corner layer values built from the fitted capacitance per micron, the rules' resistance and the routed-over-guide
length, with a capacitance factor k on top, gave:

=================================  ==========  ===========  ==========================================
Estimate                           WNS (ns)    TNS (ns)     Sign-off failures caught / estimate fails
=================================  ==========  ===========  ==========================================
max-RC extraction                  -1.156      -41.31       100 / 100
global route, kit values           -0.652      -2.17        5 / 17
global route, k = 1.10             -0.827      -23.50       46 / 205
global route, k = 1.15             -1.032      -78.82       71 / 400
global route, k = 1.20             -1.238      -171.89      91 / 630
placement, kit values              +0.805      0            0 / 0
placement, signal 2.157e-4 pF/um   -0.942      -65.93       64 / 275
=================================  ==========  ===========  ==========================================

No scale makes the estimate match endpoint by endpoint. With the kit's values the 1,120 endpoints under 1 ns at
sign-off read a mean error of only -0.03 ns, but with 0.36 ns rms, nearly all of it in data arrival (the capture
clock's error spreads 0.09 ns). The failing endpoints are the tail of that scatter: the worst path's data takes
12.61 ns extracted against 11.45 ns estimated, on MAC-lane nets that carry 1.23 to 1.48 times their estimated
capacitance.

What was not run
----------------

The calibration (k = 1.15) has not been through repair, routing and extraction, so its effect on sign-off's slack is
unknown. It was fitted on one block. The typical and fast corners keep the kit's values; at fast the extraction holds
0.80 times the global-route estimate's capacitance. The flow does not use the calibration yet. The ECO's own scale
(1.47 times met2's capacitance for the nets that its repair changes) comes from the same comparison on 530 nets.
