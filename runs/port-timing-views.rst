Port timing through the Liberty views against sign-off
======================================================

The Liberty views of signoff-6's layout (build b7) were written at SS and at FF, each in a session of its
own with sign-off's SPEF of that layout (flow/handoff_views.tcl), and every port path was timed through
them at the func port budgets by scripts/compare_port_timing.tcl, in OpenROAD, against sign-off's slack
at the same port (its timing facts of signoff-6, func mode). Slack in ps; the difference is the view's
slack less sign-off's, the largest in size in each group.

=========  =====  ===========  ===========  ===========  ==========  ===========  ===========
group      ports  setup view   setup        difference   hold view   hold         difference
                  (SS)         sign-off                  (FF)        sign-off
=========  =====  ===========  ===========  ===========  ==========  ===========  ===========
disp\_     57     110.8        43.1         +104.8       77.8        17.1         +83.9
ld\_       263    151.0        80.9         +107.5       96.8        15.0         +83.8
st\_       270    121.7        38.5         +109.9       84.0        37.9         +78.4
axi\_      48     244.8        416.8        -244.9       80.2        35.8         +68.4
cfg_clken  1      304.2        198.0        +106.2       95.3        73.8         +21.4
l2_in\_    577    228.5        158.4        +87.6        88.8        11.5         +83.7
l2_out\_   577    249.5        139.1        +110.4       81.3        60.6         +24.2
mac_op\_   781    259.9        144.9        +115.1       85.9        65.2         +26.0
mac_res\_  266    328.5        241.1        +87.4        88.8        7.3          +83.7
chain\_    266    286.0        172.5        +113.5       90.9        69.8         +26.0
scan\_     32     155.9        62.2         +112.6       89.1        12.9         +83.8
=========  =====  ===========  ===========  ===========  ==========  ===========  ===========

The views read every core_clk port group about 85 to 115 ps better for setup and 21 to 84 ps better for
hold than sign-off's flat timing. This is not explained yet. With ideal clocks at the wrapper, the
timer takes away the view's own clock insertion delay (307.6 ps on the capture side at SS), where
sign-off counts the port budgets from the register at the mean clock arrival (358.4 ps at SS); that
accounts for about 50 ps on inputs and 84 ps on outputs. The view side also has no input driver, whose
delay sign-off includes. Until it is explained, the views must not be used to close the cluster's port
paths without the block's clock latency set as sign-off reads it.

Sign-off's facts give an input port's slack only through the worst path of each endpoint, so 59 input
ports at setup (58 axi\_ inputs and disp_valid) and 29 at hold have no sign-off figure, and the axi\_
setup difference compares the view's worst path with a path that only happens to start at the port.
The script fails on such ports, so it ends with exit 1 on this layout: the comparison is not complete.

The same comparison on signoff-7's layout (views from ``make handoff``, sign-off's facts of signoff-7):

=========  =====  ===========  ===========  ===========  ==========  ===========  ===========
group      ports  setup view   setup        difference   hold view   hold         difference
                  (SS)         sign-off                  (FF)        sign-off
=========  =====  ===========  ===========  ===========  ==========  ===========  ===========
disp\_     57     102.3        51.4         +117.6       77.4        15.2         +93.1
ld\_       263    136.2        77.0         +120.7       103.7       11.7         +92.8
st\_       270    106.3        37.1         +123.3       77.3        36.9         +88.7
axi\_      45     249.8        446.4        -214.3       79.3        34.2         +78.0
cfg_clken  1      312.9        194.3        +118.6       97.0        79.1         +17.8
l2_in\_    577    229.6        170.1        +73.1        96.8        8.5          +92.5
l2_out\_   577    273.8        151.0        +122.8       81.0        63.9         +20.2
mac_op\_   781    297.9        171.6        +126.3       80.2        63.2         +21.5
mac_res\_  266    316.4        239.9        +76.5        105.0       12.6         +92.7
chain\_    266    332.1        207.7        +124.4       84.8        67.6         +21.3
scan\_     32     132.4        62.7         +125.1       97.3        12.7         +92.8
=========  =====  ===========  ===========  ===========  ==========  ===========  ===========

62 input ports at setup and 26 at hold have no sign-off figure, so ``make compare-port-timing`` ends
with exit 1 here too.

Cause and fix
-------------

One port of each direction was timed in the wrapper with the full clock path shown, and in the router's
timer on signoff-7's flat layout with sign-off's SPEF (SS):

=================================  ==========================  ==========================
                                   ``mac_op_a[121]`` (output)  ``ld_data[121]`` (input)
=================================  ==========================  ==========================
flat, sign-off's extraction        arrival 730.4 ps (launch    required 1,146.4 ps (capture
                                   clock 338.9 ps), required   clock 289.0 ps), arrival
                                   901.9 ps, slack +171.6      943.9 ps, slack +202.5
view, ideal clocks                 arc 261.2 ps, slack +297.9  -282.3 ps of the view's clock
                                                               tree, setup arc +112.3 ps,
                                                               slack +259.0
view, propagated clocks            arc 681.9 ps                setup arc +112.3 ps
=================================  ==========================  ==========================

With ideal clocks at the wrapper the timer takes the view's clock tree delay out of its output arcs
(681.9 ps became 261.2 ps), so every output read about the block's insertion delay too well, and the
input delays counted from the ideal edge rather than from the block's mean register clock arrival,
from which the budgets count (about 343 ps at SS, the reference register's arrival in sign-off's
timing). The comparison now propagates the clocks, so that the view adds its own tree to every arc,
clocks the outside registers at the block's mean register clock arrival (a virtual clock with that
latency, read from a file that ``make handoff`` writes beside each view: 307.3 ps for core_clk at SS
and 190.8 ps at FF on signoff-7), and applies sign-off's 5% derates to the view's arcs. Inputs that
start no endpoint's worst path at sign-off are now listed with their view slack instead of failing the
script. On signoff-7's views (``make handoff`` and ``make compare-port-timing`` of commit aabdcac):

=========  =====  ==================  ==================  ==================  ==================
group      ports  setup view, SS      setup difference,   hold view, FF       hold difference,
                  (sign-off)          mean (range)        (sign-off)          mean (range)
=========  =====  ==================  ==================  ==================  ==================
disp\_     57     77.3 (51.4)         +17.7 (-88.8,       25.2 (15.2)         +8.9 (-13.0, +11.4)
                                      +34.2)
ld\_       263    111.1 (77.0)        +31.7 (-78.9,       22.1 (11.7)         +10.1 (-12.9,
                                      +39.8)                                  +11.2)
st\_       270    78.0 (37.1)         -21.2 (-21.9,       43.9 (36.9)         -12.8 (-13.1, +7.1)
                                      +44.1)
axi\_      45     235.3 (446.4)       -30.1 (-228.9,      21.0 (34.2)         -13.1 (-25.8,
                                      +1.1)                                   -11.9)
cfg_clken  1      172.7 (194.3)       -21.6               66.4 (79.1)         -12.8
l2_in\_    577    204.5 (170.1)       +34.6 (+32.1,       15.2 (8.5)          +9.9 (+4.9, +10.9)
                                      +48.0)
l2_out\_   577    129.6 (151.0)       -21.5 (-21.9,       51.2 (63.9)         -12.9 (-13.0,
                                      -21.1)                                  -12.6)
mac_op\_   781    150.4 (171.6)       -21.5 (-21.9,       50.4 (63.2)         -12.9 (-13.1,
                                      -21.0)                                  -12.6)
mac_res\_  266    291.3 (239.9)       +33.3 (+31.6,       23.4 (12.6)         +10.4 (+4.8, +11.1)
                                      +51.5)
chain\_    266    186.3 (207.7)       -21.5 (-22.0,       54.8 (67.6)         -12.9 (-13.1,
                                      -21.0)                                  -12.7)
scan\_     32     45.9 (62.7)         +11.2 (-21.7,       15.7 (12.7)         -2.9 (-13.1, +11.1)
                                      +57.7)
=========  =====  ==================  ==================  ==================  ==================

Outputs now read about 21.5 ps worse than sign-off for setup and 13 ps worse for hold, and inputs about
33 ps better for setup and 10 ps better for hold, each within a few picoseconds across a group. Offsets
of opposite sign at inputs and outputs are what a reference clocked at a different time gives: sign-off
counts from the arrival at one reference register, taken late at the launch of an input and early at
the capture of an output under the 5% derates, with common-path credit between that register and the
port register, whereas the wrapper clocks the outside at the mean of every register's arrival, midway
between early and late, and the view can carry no common path with an outside register. This was read
from the paths above and from the size and sign of the offsets; it was not proved path by path. The
axi\_ inputs differ most, because the view relates their arcs to the core_clk pin and their sign-off
paths run on cfg_clk. The integration notes give the arrival files and these differences.
