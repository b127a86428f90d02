Early sign-off on the placed design
===================================

The early sign-off run (constraints, exceptions and taps in both modes and at every corner) was made
on the DEF of placement-rtl-3, with a stand-in design description in the build folder because the
project's own had not been written yet.

First attempt
-------------

The timer crashed while reading the constraints, in both modes, before any check could run. The crash
came from the fan-in query that found the cfg_clk clock gate. The constraints now walk the enable cone of
each clock gate net by net (through buffers and inverters to the divider's toggle register, whose data
input is made from its own output). Synthesis sees no logic cells before it maps, so there the walk finds
nothing and the fan-in query, which works in synthesis, decides. Both ways found the same gate
(u_cfg_clock_gate/u_icg).

Second attempt
--------------

The constraints were read and the taps, the lock and the constrained check passed::

    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
          note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
    FAIL  exceptions   2 of 3 items passed
          1 of 4 exceptions have no reason ... set_case_analysis at constraints/svu_shift.sdc:7
    FAIL  sdc          18 of 22 items passed
          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
          output_delay/func: cfg_clken, scan_out[0] ... no [[timing.port]] gives output_ns
          input_delay/shift, output_delay/shift: every functional port

The case analysis of the shift mode had a two-word comment, and it now has a reason. The project's own
budgets (cfg_clken, the scan ports, and the ports in shift) had no entry in the sign-off configuration,
which now gives one for each.

==============  ============  ============  ===========  ==========
attempt         constrained   exceptions    sdc          placement
==============  ============  ============  ===========  ==========
first           crash         crash         crash        pass
second          pass          fail (1)      fail (4)     pass
==============  ============  ============  ===========  ==========

Not checked
-----------

The early run has not been repeated with these two fixes. The full sign-off run has not been made.
