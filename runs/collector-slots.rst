Size per unit and COLLECTOR_SLOTS
=================================

The RTL of commit 1cb6f47 was synthesized at the slow corner with each value of COLLECTOR_SLOTS that the
specification accepts, with every module kept as a group of cells and optimisation still crossing the
module borders (``make unit-counts COLLECTOR_SLOTS=N``), so that the cells can be counted by unit. The
totals equal the flat synthesis of the same RTL to within a few cells (70,963 flat at three slots). The
sustained workload of the testbench was run on a copy of the RTL with the parameter's default changed,
since the testbench takes svu_top as it stands.

==================  =========  ==========  ==========  =====================================
COLLECTOR_SLOTS     cells      collector   permute     sustained beats per 1,000 cycles
==================  =========  ==========  ==========  =====================================
2                   65,633     19,221      2,965       667 (test=workload and test=macwb fail)
3                   70,963     21,691      4,869       1,000
4                   75,427     23,988      4,916       1,000 (not run; three slots already meet it)
==================  =========  ==========  ==========  =====================================

Two slots hold each beat from IS to EX1 for three cycles, so issue stalls one cycle in three and the
workload reaches 667, as the specification derives. Three is the smallest value that meets the goal of
1,000 and the one nearest the planned size, so COLLECTOR_SLOTS stays at 3. The accept-to-array latency is
5 cycles with two or three slots.

Cells per unit at three slots (units whose modules repeat are summed over their copies):

========================  =======
unit                      cells
========================  =======
svu_collector             21,691
svu_top (glue, write
arbitration, divider)     13,095
svu_vrf_bank (8)           5,578
svu_store                  5,001
svu_permute                4,869
svu_sram_64x256 (16)       4,465
svu_scoreboard             2,458
svu_csr                    1,744
svu_l2_stage (2)           1,731
svu_mac_port               1,676
svu_int_lane (8)           1,567
svu_opq                    1,529
svu_load                   1,511
svu_mac_wbq                1,374
svu_issue                  1,062
svu_prf                    1,054
svu_chain                    266
svu_dispatch                 101
clock gates, synchronizers    83
svu_sram_256x32 (2)           36
total                     70,963
========================  =======

The synthesized count is half again the plan's 47,000, and the placed count (91,959 in placement-rtl-17)
almost twice the planned 50,000. Registers account for much of it: 15,080 flops against the plan's 12,000,
because the store buffer holds eleven beats (3,241 flops), the collector three slots of three operands and
a predicate word (3,018), and synthesis keeps every register, as the equivalence and sign-off checks
need. The collector's operand selects (eight banks and three bypass stages into each of nine operands)
are its main logic. The specification's limit of cells in the sign-off configuration is 100,000, which the
placed design meets; the plan's figure of 50,000 is not met and is listed as open in the README.
