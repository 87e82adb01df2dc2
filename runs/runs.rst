####
Runs
####

Each row is one run of the flow that decided something, with its record
beside this file. Slack is at the slow corner on clk_core, hold at the corner
named, and area is standard cells after the last stage reached.

=========  =======  ================  =========  ===========  ===========  ========  =====  ============  ==============================
run        RTL      stage reached     WNS (ps)   TNS (ns)     hold (ps)    overflow  DRC    area (um2)    record
=========  =======  ================  =========  ===========  ===========  ========  =====  ============  ==============================
run3       3e89921  detailed place    -777       -160.7       +18.7 ideal  0 (GRT)   n/a    13,301 synth  first_placement.rst
run4       acc5ef8  detailed place    -15.0      -0.84        +20.8 ideal  n/a       n/a    14,622        second_placement.rst
run4       acc5ef8  clock tree        -39.2      -0.63        -8.3 fast    n/a       n/a    n/a           first_clock_tree.rst
run4       acc5ef8  global route      -91.9      -28.2        n/a          0         n/a    n/a           first_clock_tree.rst
pass1      8bc1aeb  detailed place    -14.5      -0.70        n/a          n/a       n/a    n/a           first_full_pass.rst
pass1      8bc1aeb  clock tree        -19.4      -0.47        -27.1 fast   n/a       n/a    n/a           first_full_pass.rst
pass1      8bc1aeb  global route      -138.7     -7.58        +10.0 fast   0         n/a    n/a           first_full_pass.rst
pass1      8bc1aeb  sign-off          -139.8     -5.0         -4.5 FF      0         2,614  15,683        first_full_pass.rst
pass2      8bc1aeb  clock tree        -0.58      -0.002       +5.0 fast    n/a       n/a    n/a           second_clock_tree.rst
pass3      2076d38  detailed place    0.0        0.0          n/a          n/a       n/a    n/a           third_pass.rst
pass3      2076d38  clock tree        -0.83      -0.004       +7.8 fast    n/a       n/a    n/a           third_pass.rst
pass3      2076d38  global route      -24.4      -4.38        +5.4 fast    0         n/a    n/a           third_pass.rst
pass3      2076d38  sign-off          -61.1      -3.0         -15.3 FF     0         448    15,417        third_pass.rst
pass4      2076d38  global route      -25.7      -7.19        +5.3 fast    0         n/a    n/a           fourth_pass.rst
pass4      2076d38  sign-off          -60.3      -3.56        -14.7 FF     0         0      15,426        fourth_pass.rst
pass5      2076d38  global route      -25.7      -7.19        +5.3 fast    0         n/a    n/a           fifth_pass.rst
pass5      2076d38  ECO repair        +2.9 est.  n/a          +10.0 fast   n/a       n/a    n/a           fifth_pass.rst
pass5      2076d38  sign-off (ECO)    -75.3      -7.69        -28.5 SS     0         0      15,572        fifth_pass.rst
pass6      2076d38  global route      -25.7      -7.19        +5.3 fast    0         n/a    n/a           sixth_pass.rst
pass6      2076d38  sign-off          -61.8      -5.41        -15.0 FF     0         0      15,426        sixth_pass.rst
pass6      2076d38  threshold ECO     -3.89      n/a          +1.1 fast    n/a       n/a    n/a           sixth_pass.rst
pass6      2076d38  sign-off (Vt)     -3.9       -0.004       +1.1 FF      0         0      15,426        sixth_pass.rst
pass7      2076d38  net ECO           +1.27      n/a          +0.98 fast   n/a       n/a    n/a           seventh_pass.rst
pass7      2076d38  sign-off (net)    +1.3       0.0          +1.0 FF      0         0      15,427        seventh_pass.rst
pass7c     2076d38  sign-off (clean)  -2.64      -0.003       +1.3 FF      0         0      15,427        seventh_pass.rst
pass8d     2076d38  net ECO (2 pass)  +5.01      n/a          +1.25 fast   n/a       n/a    n/a           eighth_pass.rst
pass8d     2076d38  sign-off timing   +5.0       n/a          +0.04 FF     0         n/a    n/a           eighth_pass.rst
pass8c     2076d38  net ECO (2 pass)  +5.01      n/a          +1.22 fast   n/a       n/a    n/a           eighth_pass.rst
pass8c     2076d38  sign-off (clean)  +5.0       0.0          +0.02 FF     0         0      15,427        eighth_pass.rst
pass9      2076d38  global route      -30.5      n/a          +5.2 fast    0         n/a    n/a           ninth_pass.rst
pass9      2076d38  threshold ECO     -20.4      n/a          +2.1 fast    n/a       n/a    n/a           ninth_pass.rst
pass9      2076d38  net ECO (3 pass)  +11.39     n/a          +6.03 fast   n/a       n/a    n/a           ninth_pass.rst
pass9      2076d38  sign-off (clean)  +11.4      0.0          +6.0 FF      0         0      15,436        ninth_pass.rst
pass10     a883784  clock tree        -2.16      -0.006       +7.65 fast   n/a       n/a    n/a           tenth_pass.rst
pass10     a883784  global route      -25.4      n/a          +9.0 fast    0         n/a    n/a           tenth_pass.rst
pass10     a883784  threshold ECO     -22.7      n/a          +5.0 fast    n/a       n/a    n/a           tenth_pass.rst
pass10     a883784  net ECO (3 pass)  +13.14     n/a          +6.03 fast   n/a       n/a    n/a           tenth_pass.rst
pass10     a883784  sign-off (clean)  +13.1      0.0          +6.0 FF      0         0      15,334        tenth_pass.rst
pass11     55fd414  clock tree        -2.31      -0.008       -3.40 fast   n/a       n/a    n/a           eleventh_pass.rst
pass11     55fd414  global route      -23.2      -5.67        +9.8 fast    0         n/a    n/a           eleventh_pass.rst
pass11     55fd414  threshold ECO     -13.6      n/a          -0.4 fast    n/a       n/a    n/a           eleventh_pass.rst
pass11     55fd414  net ECO (2 pass)  +13.02     n/a          +6.01 fast   n/a       n/a    n/a           eleventh_pass.rst
pass11     55fd414  sign-off (clean)  +13.0      0.0          +6.0 FF      0         0      15,326        eleventh_pass.rst
pass12     b6a2c4f  global route      -23.2      -5.67        +9.8 fast    0         n/a    n/a           twelfth_pass.rst
pass12     b6a2c4f  net ECO (2 pass)  +13.02     n/a          +6.00 fast   n/a       n/a    n/a           twelfth_pass.rst
pass12     b6a2c4f  sign-off (clean)  +13.0      0.0          +6.0 FF      0         0      15,326        twelfth_pass.rst
pass13B    b6a2c4f  clock tree        -1.79      -0.004       -3.54 fast   n/a       n/a    n/a           thirteenth_pass.rst
pass13B    b6a2c4f  global route      -27.16     n/a          +9.80 fast   0         n/a    n/a           thirteenth_pass.rst
pass13B    b6a2c4f  routed            -53.6      n/a          -23.8 slow   n/a       0      n/a           thirteenth_pass.rst
pass13B    b6a2c4f  threshold ECO     -12.2      n/a          -9.2 fast    n/a       n/a    n/a           thirteenth_pass.rst
pass14     c49d633  clock tree        -1.47      -0.011       +4.65 fast   n/a       n/a    n/a           fourteenth_pass.rst
pass14     c49d633  global route      -22.86     n/a          +10.0 fast   0         n/a    n/a           fourteenth_pass.rst
pass14     c49d633  routed            -61.8      n/a          -1.19 slow   n/a       0      n/a           fourteenth_pass.rst
pass14     c49d633  threshold ECO     -3.1       n/a          +1.68 slow   n/a       n/a    n/a           fourteenth_pass.rst
pass14     c49d633  net ECO (2 pass)  +13.26     n/a          +6.09 fast   n/a       n/a    n/a           fourteenth_pass.rst
pass14     c49d633  sign-off (net)    +13.3      0.0          +5.6 TT      0         0      15,357        fourteenth_pass.rst
pass14     c49d633  coef ECO (2)      +13.26     n/a          +6.09 fast   n/a       0      n/a           fourteenth_pass.rst
pass14     c49d633  sign-off          +13.3      0.0          +5.6 TT      0         0      15,360        fourteenth_pass.rst
=========  =======  ================  =========  ===========  ===========  ========  =====  ============  ==============================

pass10 ended in SIGNOFF PASS but failed the own check scripts/check_clock
(350.1 ps against the 350 ps cap), so it is not signed and its commit stays
off main (runs/tenth_pass.rst).

pass11 ended in SIGNOFF FAIL on one pin over its capacitance limit
(u_sequencer/_4231_, 23.76 fF against 23.04 fF); its five own checks, run alone,
passed, check_clock at 344.0 ps. Its commit is kept as
runs/eleventh_pass.patch and is not merged (runs/eleventh_pass.rst).

pass12 (flow commit 93655f9, RTL as b6a2c4f) ended in SIGNOFF PASS with
every own check passing, from a fresh clone with an empty build folder; its
stages up to the threshold ECO equal pass11's by DEF. Its flow is the one
on main since (runs/twelfth_pass.rst). A ``--record`` run in the project
tree on its build folder wrote runs/signoff.csv with the same figures.

pass13B is a development run, not a clean one, of the flow kept as
runs/thirteenth_pass.patch (fanout trees ahead of repair_design, a trim at
the tree stage, a slew margin in the net ECO), from the twelfth pass's
stages 1 to 7; it stopped after the threshold ECO. The history_preload
path went from -92.9 to +28.1 ps routed, and the routed worst is the lane
multiplier class (runs/thirteenth_pass.rst).

pass14 (RTL c49d633, the twelfth pass's flow) ran ``make views`` in a fresh
clone with an empty build folder; its first sign-off run passed but
scripts/check_coef_hold failed at FF (-8.1 ps). A coefficient port ECO
(stage 15_coef_eco) closed it, and ``make signoff`` on the same build
folder then ended in SIGNOFF PASS with every own check passing
(runs/fourteenth_pass.rst). Its ``--record`` run wrote runs/signoff.csv.
