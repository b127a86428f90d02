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
