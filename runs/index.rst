.. ============================================================================
.. index.rst : table of layout and sign-off runs
.. ============================================================================

=======================
GKR Sumcheck Tile: Runs
=======================

1 Run table
===========

Every run that decided something is listed in the following table, failed
runs too. Slacks are in ps at SS for setup (WNS, TNS) and at FF for hold
unless the row says otherwise; placement rows have ideal clocks. Area is
the standard-cell and macro area of the layout. A record of each run
follows the table.

====  =============  ==================  ======  ======  =======  ========  =====  ===========  ======================
Run   Level          Stage reached       WNS     TNS     Hold     Overflow  DRC    Area (um2)   Record
====  =============  ==================  ======  ======  =======  ========  =====  ===========  ======================
P1    gkr_partition  detailed placement  +53.0   0       n/a      n/a       n/a    16,473       p1_trial_placement
P2    gkr_partition  clock tree          -8.7    n/a     -115.3   n/a       n/a    n/a          p2_bank_clocks
P3    gkr_partition  routed, quick       +46.5   0       +8.9     0         0      n/a          p2_bank_clocks
                     sign-off
P4    gkr_partition  GDS, whole          +52.8   0       +8.5     0         0      18,064       p3_final
                     sign-off
P5    gkr_partition  power and IR drop   n/a     n/a     n/a      n/a       n/a    18,064       p4_power_ir
P6    gkr_partition  whole sign-off,     +52.8   0       +8.5     0         0      18,064       p5_signoff_pass
                     SIGNOFF PASS
T1    gkr_tile       detailed placement  -1567   n/a     n/a      n/a       n/a    n/a          t1_clock_mux
T2    gkr_tile       detailed placement  -8.2    -8.2    -27.9    n/a       n/a    135,799      t1_clock_mux
T3    gkr_tile       routed, final       -26.1   n/a     -30.1    0         0      n/a          t3_routed
                     (flow timing)
T4    gkr_tile       whole sign-off,     -13.2   -94.2   -25.9    0         0      n/a          t4_tile_signoff
                     SIGNOFF FAIL
P7    gkr_partition  whole sign-off,     +52.8   0       +8.5     0         0      18,064       p7_rtl_checks
                     SIGNOFF PASS
T5    gkr_tile       whole sign-off      +37.8   0       +9.6     0         0      n/a          t5_tile_closure
                     (flow run 32),
                     SIGNOFF FAIL
P8    gkr_partition  whole sign-off,     +52.8   0       +8.5     0         0      18,064       p7_rtl_checks
                     SIGNOFF PASS
T6    gkr_tile       whole sign-off      +37.8   0       +9.6     0         0      n/a          t5_tile_closure
                     (flow run 33),
                     SIGNOFF FAIL
                     (levels)
T7    gkr_tile       whole sign-off      +37.8   0       +9.6     0         0      n/a          t5_tile_closure
                     (flow run 33),
                     SIGNOFF PASS
P9    gkr_partition  mutants and         n/a     n/a     n/a      n/a       n/a    n/a          p9_partition_bench
                     coverage, with the
                     partition bench
R1    both levels    layout from an      +52.8   0       +8.5     0         0      18,064       r1_release
                     empty build; part.
                     PASS, tile FAIL
                     (missing view)
R2    both levels    partition PASS,     +52.8   0       +8.5     0         0      18,064       r1_release
                     tile stopped
                     (bump sources)
R3    both levels    make signoff:       +37.8   0       +9.6     0         0      n/a          r1_release
                     SIGNOFF PASS at
                     both levels, own
                     checks pass but
                     the tile's shift
                     slot (stopped,
                     fixed after)
P10   gkr_partition  GDS; power, IR,     +60.2   0       +9.2     9 (GR),   0      18,088       p10_partition_grid
                     slack, grid,                                 0 (DR)
                     routing, drc
T8    gkr_tile       flow timing of run  +37.8   0       +9.6     0         0      n/a          t8_ports_hold_pins
                     33, ECO rerun with
                     found hold pins
R4    both levels    make signoff,       -29.4   n/a     n/a      0         0      n/a          r4_release
                     second revision;
                     stopped on the
                     tile's flow timing
R5    both levels    make signoff;       -22.7   n/a     n/a      0         0      n/a          r4_release
                     stopped on the
                     tile's flow timing
R6    both levels    make signoff;       n/a     n/a     n/a      n/a       n/a    n/a          r4_release
                     stopped in the
                     tile's ECO stage
R7    both levels    tile global route   +60.8   0       +9.9     9 (tile)  0      17,935       r4_release
                     overflow; part.                                               (partition)
                     sign-off FAIL
                     (gatesim, record)
T9    gkr_tile       routed, 100 um      +38.0   0       +2.8     4 (GR),   0      n/a          t9_tile_spine
                     spine; sign-off                              0 (DR)
                     not finished
R8    both levels    make signoff;       +28.2   0       +14.7    0         0      18,621       r10_release
                     void: rebuilt       (flow)          (flow)                    (partition)
                     under its own
                     sign-off
R9    both levels    make signoff;       +16.4   0       +14.2    0         0      n/a          r10_release
                     design check        (tile)          (tile)
                     FAIL (bench probe)
R10   both levels    partition SIGNOFF   +58.7   0       +14.7    0         0      18,621       r10_release
                     PASS; tile stopped                                            (partition)
                     by a machine
                     restart
R11   both levels    partition SIGNOFF   +58.7   0       +14.7    0         0      18,621       r10_release
                     PASS; stopped for                                             (partition)
                     the flat timing
                     fix
R12   both levels    make signoff:       +58.7,  0       +14.7,   0         0      18,621       r10_release
                     SIGNOFF PASS at     +16.4           +14.2                     (partition)
                     both levels, own    (tile)          (tile)
                     checks pass;
                     --release PASS at
                     both levels;
                     release 1.0
T10   gkr_tile       flow to GDS with    +20.6   0       +15.0    4 (GR),   0      n/a          r13_release
                     isolated output     (flow)          (flow)   0 (DR)
                     nets and aligned
                     output capture;
                     views pass the
                     Liberty check
R13   both levels    make signoff:       +58.7,  0       +14.7,   0         0      18,621       r13_release
                     SIGNOFF PASS at     +26.3           +13.8                     (partition)
                     both levels, own    (tile)          (tile)
                     checks, hand-off
                     checks pass;
                     --release PASS at
                     both; release 1.1
F1    gkr_tile       flat timing of the  +20.3   0       +17.9    n/a       n/a    n/a          flat_ports
                     port paths on       (port)          (port)
                     R13's layout,
                     judged
H1    gkr_tile       test mode views on  n/a     n/a     n/a      n/a       n/a    n/a          test_mode_views
                     R13's layout; 48
                     and 68 arcs within
                     1.49 ps
T11   both levels    hold at its causes  +67.1,  0       +9.2,    0         0      18,212       r14_hold
                     (margins, bank      +23.7           +8.9                      (partition,
                     clocks, input       (tile)          (tile)                    flow)
                     budgets); sign-off
                     slack check only
T12   both levels    T11 with a 5 ps     +40.2,  0       +9.4,    0         0      18,211       r14_hold
                     partition margin;   +13.6           +8.2                      (partition,
                     sign-off slack      (tile)          (tile)                    flow)
                     check only
T13   gkr_partition  T12 without hold    +39.5   0       +9.4     0         0      n/a          r14_hold
                     repair after the    (flow)          (flow)
                     tree; dropped
R14   both levels    make signoff:       +67.1,  0       +9.2,    0         0      18,065       r14_hold
                     SIGNOFF PASS at     +23.7           +8.9                      (partition)
                     both levels, own    (tile)          (tile)
                     checks, hand-off
                     checks pass;
                     --release PASS at
                     both; release 1.2
R15   both levels    make signoff:       +67.1,  0       +9.2,    0         0      18,065       r15_release
                     SIGNOFF PASS at     +22.4           +10.0                     (partition)
                     both levels, own    (tile)          (tile)
                     checks, hand-off
                     checks pass;
                     --release PASS at
                     the partition; the
                     tile's unfinished;
                     release 1.3
R16   both levels    make signoff:       +67.1,  0       +9.2,    0         0      18,065       r16_release
                     SIGNOFF PASS at     +22.4           +10.0                     (partition)
                     both levels, own    (tile)          (tile)
                     checks, hand-off
                     checks pass;
                     --release PASS at
                     the partition; the
                     tile's unfinished;
                     release 1.4
====  =============  ==================  ======  ======  =======  ========  =====  ===========  ======================
