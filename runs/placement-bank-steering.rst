Bank write-data steering
========================

Commit 1cb6f47 registered the load and store ports at their pins, dropped 96 constant queue registers and
changed how a bank picks each copy's write data: copy 0 took the first write and copy 1 the second or the
only one, so that the data no longer depended on the read steering. The flow through global placement of
that commit (placement-rtl-18, the CI flow on a fresh clone, flow settings of placement-rtl-17) missed by
176 ps, against +1.3 ps for placement-rtl-17.

The worst paths all ran from the read steering register to the banks' write data::

    Startpoint: u_collector/ra_read[0]$_DFF_P_
    Endpoint: bank[3].u_bank/u_copy0/u_macro
     ...  rebuffer144378/Y (INVx6_ASAP7_75t_SL)      896.1
     ...  _127374_/Y (AO332x2_ASAP7_75t_SL)           989.3
     ...  bank[3].u_bank/u_copy0/u_macro/wd_in[204]  1005.4
                            -176.4   slack (VIOLATED)

The new steering still needs the write flags per copy, which depend on the read, and it made the select
of each copy's 256 data bits a wider function of them, so synthesis put the decision ahead of a long
buffered wire to the bank. A placement of the same commit with only the bank module restored to its
earlier form (placement-rtl-19) gave -13.5 ps on one endpoint, so the bank went back to that form in
commit e008c00. The load and store port changes stay.

================  ============  ===========  =========  ==========  ============
run               RTL           WNS ps       TNS ns     cells       overflow
================  ============  ===========  =========  ==========  ============
placement-rtl-17  a589910       +1.3         0          91,959      11,792
placement-rtl-18  1cb6f47       -176.4       -168.9     88,746      11,587
placement-rtl-19  e008c00       -13.5        -0.014     91,605      8,152
================  ============  ===========  =========  ==========  ============

Hold at the slow corner before hold repair was +17.6 and +20.2 ps. The remaining path of placement-rtl-19
is the same read-steering path, 13.5 ps short, and is the first that the clock tree stage must close.
