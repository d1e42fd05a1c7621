Release 2.1
===========

Release 2.1 lays out both blocks again with the repaired register block: the write address and
write data of AXI4-Lite are taken on their own handshakes (commit 529bf6a). Before it, a write
whose two beats came in different cycles completed both handshakes, was never performed and got
no response. The testbench's ``regs`` test now offers split writes in both orders (975c689) and
fails on the old register block with 19 errors, the first at awready in axi cycle 1 of the failing
case. The register block gains 21 flops (chain 7 goes from 185 to 206 flops), and synthesis of
``ldpc_dec`` gives 55,193 cells against 55,141.

The block's share of the static IR limit is now 1.5% of 0.7 V (10.5 mV) on either rail for both
blocks, a goal of the locked limits, and ``ldpc_dec_top.tcl`` passes that share to the top.

ldpc_dec: layouts to sign-off
-----------------------------

Each layout ran the whole flow from synthesis; sign-off ran its slack and electrical groups on it
(``signoff run --only slack,electrical``). "Leads" are the memory clock leads at FF on the router's
extraction that ``make memory-leads`` holds to 30 to 50 ps.

======  =======  =================================  ==========  ===========  =====  ================
layout  commit   change                             flow final  sign-off     hold   leads outside
                                                    setup/hold  setup/hold   cells  30 to 50 ps
======  =======  =================================  ==========  ===========  =====  ================
1       b9fe3d7  RTL only, 2.0 scripts              -6.7/+4.9   +27.4/+4.0   n/a    7, worst -9.8
2       00f3338  repair after the scan restitch     +29.3/+1.2  +41.5/+6.0   1,960  6, worst -10.1
3       c8a251e  taps up to five tree levels        +37.1/-0.4  +57.0/-0.65  1,811  2, 19.1 and 29.1
4       6b53413  hold margin 10 ps, no BUFx4 trim   +8.8/+6.1   +31.3/+5.9   2,189  2, 56.7 and 29.2
5       2b6baee  hold margin 8 ps, BUFx4 trim back  +39.0/+0.5  +58.0/-0.06  1,963  4, worst 19.6
6       uncomm.  ECO on the detailed routes         +37.1/+9.0  not run      2,257  2, 19.1 and 29.1
7       uncomm.  ECO, no crossing margin, taps      +36.8/+8.8  not run      n/a    0
8       uncomm.  ECO, misses only, one tap round    +36.8/+3.1  +56.7/+2.4   1,812  1, 27.8
9       aba8ccd  ECO, three tap rounds              +37.4/+3.8  +57.2/+3.1   1,811  1, 24.5
======  =======  =================================  ==========  ===========  =====  ================

**Setup after the scan restitch.** Layout 1's route stage stitched the chains again on the global
routes after its setup repair, which took setup there from +17.2 to -41.1 ps on 49 endpoints, and
nothing repaired it afterwards. The derivative has repaired design rules and setup after the
restitch since release 2.0; ``ldpc_dec`` had left it out so that its views stayed those of release
1.2. From layout 2 it repairs them too.

**Memory taps.** In layout 2 the seven memories of the north row had taps on the highest of the four
tree nets that they may use and still came 7 to 39 ps later than their target at the tree. From
layout 3 a tap may hang one level higher, as in the derivative. The north row then met its target
at the tree, but from the global routes to the final extraction the two check banks lost 13 to
18 ps of lead in layouts 3 and 4, whatever their tap buffer (BUFx4 in layout 3, BUFx8 in layout 4),
and the symbol banks -10 to +7 ps. Layout 4's removal of the BUFx4 trim rested on layout 3 alone and
was undone.

**Hold on a shift path.** In layouts 3 and 5 sign-off failed hold at FF on one shift path,
``g_cnu[0].u_cnu.g_vn[0].u_vn_lane.subtract_difference[29]`` to the SI pin of
``g_cnu[0].u_cnu.g_wb[8].u_wb_lane.matched_cost[20]``. The launching flop sits behind the clock
gate of the subtract stage and the capturing one on another branch of the tree; the scan order
takes them as clocked within 4 ps of each other on the global routes, and the extraction of the
detailed routes moved them about 9 ps apart. The hold margin on the global routes covers about 2 ps
of such a move. A 10 ps margin held the path (+5.9 ps) but took the hold cells to 2,189, over the
limit of 2,120; 8 ps missed by 0.06 ps.

**ECO on the detailed routes.** From layout 6 the route stage of ``ldpc_dec`` extracts the detailed
routes and repairs them as an ECO before the fill (``flow/route_eco.tcl``): memory taps outside 30
to 50 ps get another tap buffer, and hold is repaired to 3 ps. Layout 6's repair also restored the
32 ps margin between the clocks and, like layout 7's, went on lifting ends that met its margin
(446 and 414 cells for one miss). From layout 8 it gives the paths between the clocks no extra
margin and mends only the ends that miss (``-hold_missed_only`` in ``tools/layout.mk``): one hold
cell, or none once the taps have moved. Resizing one tap moves the leads of the memories that share
its tree net, so from layout 9 the taps are chosen on the sum of all fourteen leads outside the
window, and placed, routed and extracted again for up to three rounds. Layout 9's round 1 brought
``u_msg_bank_1`` from 19.1 to 45.8 ps and ``u_sym_bank_10`` from 29.2 to 36.2 ps, and
``u_sym_bank_4`` fell to 24.5 ps, where its tap is already a BUFx16f and no other buffer brings it
closer.

The derivative
--------------

The derivative's scripts are those of release 2.0; only the RTL changed. Its first layout with the
new register block (8 threads, as pinned) passed every check of a whole sign-off run on the working
build, and the release run below rebuilt the same views file for file. Its abstract is that of
release 2.0 byte for byte (3f07c380...). The register block's 21 flops put chain 7 at 206 flops,
and the axi_clk registers that meet the ports now arrive 25.7 ps after core_clk's at SS (release
2.0: 8.2 ps); the views still allow 37.6 ps of lag and 77.7 ps of lead at FF.

Release run
-----------

1. ``make signoff SIGNOFF_ARGS=--record JOBS=8`` on a clean checkout of 57772f2, with ``build/``
   linked to an empty folder and the shared lock beside it, started 01:13 UTC. The derivative ended
   ``SIGNOFF PASS ldpc_dec_dual: 28 passed`` and passed every project check. ``ldpc_dec`` ended
   ``SIGNOFF FAIL ldpc_dec: 27 passed; failed: goals`` on one item, the release 1.2 goal on the
   static drop (6.891 mV against 6.645 mV), and ``make memory-leads`` failed on ``u_sym_bank_4``
   (24.5 ps); its other project checks passed. ``make`` exited 2 at 02:50.
2. Commit 1561d77 takes the release 1.2 goal out of ``signoff/ldpc_dec.toml``: it held the drop to
   release 1.1's larger rail so that the top kept what the 1.1 notes had left it, and the limits now
   give the block and the top 10.5 mV each. It changes only that file and ``signoff/pending``. The
   same checkout was moved to 1561d77 and ``make DESIGN=ldpc_dec signoff-design
   SIGNOFF_ARGS=--record JOBS=8`` run on the same build: the layout and the views were up to date,
   and only the placement report, the sign-off and the project checks ran. It ended
   ``SIGNOFF PASS ldpc_dec: 28 passed``, 15 of 15 goals met, and every project check passed but
   ``make memory-leads`` (``make`` exit 2 at 03:31).

``signoff run --release`` was not run on this release.

Verdicts::

    SIGNOFF PASS ldpc_dec_dual: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail ir_drop_mv: 6.891 (at most 6.645)
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures (``runs/signoff.csv`` and the runs' reports):

=====================================  ===========================  ===========================
figure                                 ldpc_dec                     ldpc_dec_dual
=====================================  ===========================  ===========================
setup slack, core_clk at SS            +57.2 ps                     +76.7 ps
hold slack at FF, TT, SS               +3.1, +11.7, +23.4 ps        +4.9, +11.5, +19.3 ps
power, workload at TT                  44.34 mW (28.03 memories)    54.92 mW (28.10 memories)
cell area                              9,625 um2                    17,106 um2
synthesized / placed cells             55,179 / 61,975              100,264 / 112,642
registers                              12,304                       21,078
IR drop VDD / VSS                      6.38 / 6.89 mV               7.26 / 7.45 mV
insertion core_clk SS / TT / FF        269.7 / 196.0 / 155.4 ps     293.1 / 217.0 / 174.0 ps
insertion axi_clk SS / TT / FF         271.8 / 199.7 / 157.1 ps     318.8 / 235.5 / 186.0 ps
clock-pin slew at TT                   30.7 ps                      28.3 ps
clock skew / port skew                 64.3 / 34.8 ps               57.4 / 23.5 ps
iteration, round trip, interval        1,054, 22, 8                 550, 22, 8
throughput, workload                   1,043.1 Mbit/s               1,988.3 Mbit/s
wire length                            556,135 um                   998,896 um
router violations, DRC                 0; clean on 56 of 280        0; clean on 82 of 408
                                       windows                      windows
coverage, mutants                      100%; 26 of 30, 19 of 20     100%; 29 of 30, 17 of 20
=====================================  ===========================  ===========================

Surviving mutants: on ``ldpc_dec`` 1 (``u_axil_regs.held_strobe[0]`` stuck at 1), 13, 17 and 26,
and control 98; on the derivative 18, and control 95, 100 and 108. Mutant 1 is new with the
register block. A data beat held with strobe bit 0 low was not among the split writes of the
testbench, so a held strobe that reads 1 went unseen. The others are those of release 2.0 under the
numbers of this draw, and ``make mutant-tests`` catches them on mutated copies of the RTL.

After the release run, commit 9f93ea1 adds a split write with the data beat first and strobe 0x2 to
the ``regs`` test, which fails on a copy of the RTL with mutant 1 (CTRL reads 0x01F, expected
0x007). ``signoff run signoff/ldpc_dec.toml --only lock,design,bench,mutants`` on that testbench
passed every bench run and caught mutant 1: 27 of 30 and 19 of 20, survivors 13, 17, 26 and control
98. The release's recorded figures are those of the release run.

Project checks:

============================  ==================================  ==================================
check                         ldpc_dec                            ldpc_dec_dual
============================  ==================================  ==================================
floorplan                     pass, 48.3% at the start            pass, 50.7% at the start
scan chains                   1,728 to 1,729 and 206 flops,       2,981 to 2,982 and 206 flops,
                              17.29 us a load, pass               29.82 us a load, pass
four-state reset              pass on RTL and netlist             pass on RTL and netlist
SLVT share                    3.18%, pass                         5.46%, pass
GDS hand-over                 pass                                pass
pin map against the abstract  pass                                pass
clock crossing at FF          lag 45.4, lead 70.8 ps, pass        lag 37.6, lead 77.7 ps, pass
hold-repair cells             1,811 (limit 2,120), pass           2,513 (limit 2,800), pass
memory leads at FF            24.5 to 47.5 ps, fails at           32.1 to 48.0 ps, pass
                              u_sym_bank_4
input hold, no driver         +15.04 ps at scan_in[0], pass       +22.22 ps at axi_rst_n, pass
============================  ==================================  ==================================

Views manifests::

    ldpc_dec (57772f2)
    c480f1ceda20ef4c270f6c3d8a51b58d8c7b54adf12d3a75b2ffc9d5eb5b2c86  ldpc_dec.gds
    648a51945f6b3300394634a20b1295a01db25f934e3451f0f9b63ed11b238192  ldpc_dec.lef
    69853a565a88b66f59a861f74fd79edbe56d1fe34068543c142ed49616696ac6  ldpc_dec_slow.lib
    01ce441ccc3c082c1b619fef68ab1eb55f00e2dd99133be6671aab500efaf8d8  ldpc_dec_fast.lib
    35494408d90ec799ec8be50002dbffae3f515fa8f08f91f47f8c2d35b6148c8c  ldpc_dec.v
    007aa63428680c2c42aa5f5dda13b5b54e3241d47311ce4c939c6bb94048c8dc  ldpc_dec.spef
    6a9da3a1b78115125604249e1d45c6f52bfcc42cf5f100cfc3ef177d2944f34d  ldpc_dec_func_slow.sdc
    d0793cd9022a35fe14bd67fdf6727804ed6f3198363b6a64bd2a08a8860f166b  ldpc_dec_func_fast.sdc
    4ca074a5d72931063f4e8942f095605468c9185f9bdb63860ad7f00732acfacd  ldpc_dec_shift_slow.sdc
    3d157d492a36de96af587a41ea70cbc0655015004822befa6bfb4c4ac4044fb1  ldpc_dec_shift_fast.sdc
    d64561cfae574bb3652992a4a394c77aae19b4c0bd62e9f9ef9b6e6f82bb0bdb  ldpc_dec_top.tcl

    ldpc_dec_dual (57772f2)
    1bd555fe33a8dd902022e7e3fe34443b78bfcffac273044c8da49276a7f063a0  ldpc_dec_dual.gds
    3f07c380588445a7e5749a4759b4aa9609c361203cf85b49a3f3fb9df1f68e0d  ldpc_dec_dual.lef
    dd1a29f9a9108a72589603486bd1ffcfbffcd4c4a9c762ba520e36ee1f7c237f  ldpc_dec_dual_slow.lib
    6420b431da0b6cd3018692c2df341acb3fe712f631d7f3dce092645799d05ad9  ldpc_dec_dual_fast.lib
    e403af4df396ec325d42a3844b582a52ea5205b473057604e7607d23e91f8bbd  ldpc_dec_dual.v
    9e25d8ce81cf8cbe80ec5fa0ce101a138303829c9a57e3e9f19b5edd84c6d132  ldpc_dec_dual.spef
    05063b46ce470d9d70fb82c2c6decd9cc5676d96bf4a30f553d79da1e9b6a4d1  ldpc_dec_dual_func_slow.sdc
    81cd5dc44a7c117e04c791513f910cb2d9b9c675f38365bb84196a7ccb314032  ldpc_dec_dual_func_fast.sdc
    5d9ab0e49c9de592df73bac7e90d90316588479283a111b917a7a71d1e40d2cd  ldpc_dec_dual_shift_slow.sdc
    106a69bba4c7909940c638e383e450ec750c4d8da2ff626d42e61ef1eb5d426a  ldpc_dec_dual_shift_fast.sdc
    76ac8517504a9997d1b198234cb94dedde23020283f9e7209acba2e0f1047e81  ldpc_dec_dual_top.tcl

Both abstracts are those of the previous release, byte for byte. ``ldpc_dec``'s layout in the
release run repeats layout 9 of the working build (the same leads, slacks and hold cells), and the
derivative's repeats its first layout with the new register block, view for view.

CI: ``.ci/run`` on a clean clone of 1561d77 with ``CI=true`` and an empty HOME passed (exit 0) in
16 min 57 s, run beside the second sign-off of ``ldpc_dec``.

Not run or not checked: ``signoff run --release`` on either design; further DRC draws on the 2.1
GDS; sign-off's own hold slacks between the two clocks; flat timing with a top.

Input hold without a driver
---------------------------

``make input-hold`` times every input at FF on the final database with the flow's extraction, the
functional constraints without ``set_driving_cell`` and each input at 0 ps of minimum delay from
the mean clock arrival. It fails on a negative slack or on no timed input, and failed with
``tests/cases/input_hold_early.sdc``, which moves every input 40 ps ahead (worst -20.88 ps on
ldpc_dec's layout 1). On the release layouts, each over 142 timed inputs (the 32 unread register
interface bits and scan_en have no hold path):

==============  =====================  ================================
design          worst input            next
==============  =====================  ================================
ldpc_dec        scan_in[0], +15.04 ps  s_axil_wdata[0], +18.83 ps
ldpc_dec_dual   axi_rst_n, +22.22 ps   s_axil_wdata[0] and [1], +23.34 ps
==============  =====================  ================================

Release 1.0's figure, +17.98 ps at scan_in[0], was measured on the layout of 3e7b847; releases 1.2
and 2.0 had no such measurement.
