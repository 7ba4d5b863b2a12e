Runs
====

Each row is one run that decided something. Slack is at SS with the
specification's uncertainty and derates; clocks are ideal before the clock
tree. Hold is at FF unless the record says otherwise. Overflow is that of
global routing, and DRC counts the router's violations.

=========================  =========  ===========  =========  =========  ==========  ===========  =====  ======================
Run                        Level      Stage        WNS (ps)   TNS (ps)   Hold (ps)   Overflow     DRC    Area (um2)
=========================  =========  ===========  =========  =========  ==========  ===========  =====  ======================
partition_placement_first  partition  placement    +5.7       0          -3.1        not run      --     10,219 core, 52.3%
top_placement_first        top        placement    +11.2      0          +36.1 (SS)  32 (trial)   --     116,000 die
partition_route_1          partition  GDS          +37.5      0          +10.7       1 (derated)  0      10,219 core, 54.3%
flat_timing_1              both       GDS          +16.7      0          +10.7       --           --     flat, registers judged
top_route_1                top        GDS          +139.2     0          +0.2        0            0      116,000 die
top_route_2                both       GDS          +92.7      0          +10.1       0            0      116,000 die
eco_trial_1 (partition)    partition  ECO, GDS     +11.2      0          +14.9       --           0      10,219 core, 54.9%
eco_trial_1 (top)          top        ECO, GDS     +91.3      0          +10.2       --           0      116,000 die
top_model_1                top        views        --         --         --          --           --     model against flat
top_route_3                top        GDS          +117.7     0          +9.8        0            0      116,000 die
signoff_closing            both       GDS          +117.7     0          +9.8        0            0      116,000 die
eco_partition_1            partition  ECO, GDS     +11.2      0          +14.9       --           0      10,219 core, 54.9%
eco_top_1                  top        ECO, GDS     +116.4     0          +10.2       --           0      116,000 die
eco_signoff_1              both       ECO, GDS     +11.2      0          +10.2       --           0      116,000 die
release_1_0                all four   release      +11.2      0          +9.8        0            0      116,000 die
top_model_2                top        views        --         --         --          --           --     models against flat
top_trunk_1                top        GDS          +107.4     0          +9.1        0            0      116,000 die
spare_cells_1 (partition)  partition  GDS          +36.6      0          +11.0       --           0      10,219 core, 54.4%
spare_cells_1 (top)        top        GDS          +95.3      0          +10.7       --           0      116,000 die
spare_trial_1              partition  metal-only   +3.8       --         +11.1       --           0      10,219 core, 54.9%
signoff_1_1                all four   record       +11.5      0          +9.7        0            0      116,000 die
release_1_1                all four   release      +11.5      0          +9.7        0            0      116,000 die
rev1_signoff_1             top        metal-only   +133.4     0          +9.9        --           0      116,000 die
release_1_2                all five   release      +11.5      0          +9.7        0            0      116,000 die
signoff_1_3                all five   record       +11.5      0          +9.9        0            0      116,000 die
release_1_3                all five   release      +11.5      0          +9.9        0            0      116,000 die
=========================  =========  ===========  =========  =========  ==========  ===========  =====  ======================
