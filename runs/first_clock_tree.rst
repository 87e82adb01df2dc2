##################
First clock tree
##################

The placed database of run4 (RTL acc5ef8, runs/second_placement.rst) was
taken through ``make final BUILD=build/run4 FLOW_VARIANT=run4 FLOW_THREADS=8``:
clock tree with timing repair after the SDC was read again, hold repair at the
fast corner, a hold stage in shift mode, then routing. Figures below are from
the stage logs and reports with placement parasitics, not extracted ones.

=======
Results
=======

The figures after the clock tree stage are listed below.

=======================================  ===================================
figure                                   value
=======================================  ===================================
clk_core insertion (rise, slow corner)   229 ps to 599 ps
clk_core skew                            370 ps
clk_sample insertion                     62 ps to 133 ps
clock sinks                              24 SRAM pins, 3,283 on the root
                                         register net, the rest behind 24
                                         clock gates
setup after repair, slow corner          WNS -39.2 ps, TNS -0.63 ns
hold buffers inserted                    10,624 (+2.8% area)
hold after legalization                  -8.3 ps
shift-mode hold stage                    588 buffers, +15.0 ps
=======================================  ===================================

The CTS log shows the two extremes::

    228.99         network latency g_lane[2].u_lane/acc_im[1]$_DFF_P_/CLK
            599.20 network latency u_capture/pop_data[60]$_DFFE_PP_/CLK
    228.99  599.20 latency
            370.21 skew

=========
Diagnosis
=========

The specification caps core clock insertion at 350 ps, and the design
requires between 320 ps and 350 ps so that coefficient writes hold at the
actuators. The tree misses the cap by about 250 ps. Each of the 24 clock-gate
domains and the register tree arrive at about 430 ps to 490 ps, and the
capture unit's registers at the west end of the band, farthest from the
clk_core pin at the north centre, arrive last. The tree builder then pads the
other branches towards the slowest one. In trials on the same database, wider
buffers (BUFx12f, BUFx16f), other cluster sizes, ``-no_insertion_delay`` and
moving the clock gates to the core centre left the insertion between 400 ps and
610 ps.

The next step is a shallow trunk built by script from the band centre, with
the clock gates placed at the trunk taps of their loads, and fewer gate domains
where the RTL allows. The hold buffers are a consequence of the same skew, so
they should fall with it.

============
Global route
============

Global routing on M2 to M7 ended without overflow, at 18.5% of the resources
(M2 41.2%, M3 30.3%, M4 24.5%) and 842,766 um of wire. With global-route
parasitics the slow-corner setup read WNS -91.9 ps and TNS -28.2 ns over
1,194 endpoints before repair, the worst a Booth partial-product register of
the basis generator. Repair was still running when this record was written,
and detailed routing had not started::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              680832        280669           41.22%             0 /  0 /  0
    M3             1357062        411730           30.34%             0 /  0 /  0
    Total          6100337       1127382           18.48%             0 /  0 /  0

===========
Not checked
===========

Detailed routing, extraction, the fast-corner setup, IR drop, DRC and LVS
were not reached in this record.
