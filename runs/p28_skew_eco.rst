Run P28: the skew ECO on run P26's routed database
==================================================

Run P28 builds on run P26's routed database (``5_route.odb``, RTL of commit 7da3990, flow of commit 404b3bb to routing) in the same clone and build folder as run P27, on the same machine (15 cores, 47 GB). The clone was brought to the commits that add the skew ECO (``git checkout``). The RTL's comments had changed since (commit 6af80a9, comment lines only, each file keeping its line count), so synthesis ran again in the clone (``make synth`` at commit 7c59714): its ``1_synth.odb`` is byte for byte run P26's, as is that of a synthesis in a separate build folder. The content stamps of every stage up to routing were then compared by hand with the clone's and found equal, so the flow started from the routed database. The stages after it are the skew ECO (``make skew-eco``: ``flow/eco_extract.tcl``, then ``flow/eco_skew.tcl``), the hold ECO on its database (``flow/eco_hold.tcl`` once for ``func`` and once for ``shift``), the final stage and the GDS.

The cause
---------

Runs P26 and P27 read the port skew at 45.0 ps at SS against the specification's 42.1 ps (5% of the 841.7 ps period) at one register, ``u_back/u_decision/g_entry[2].entry_q[273]``. It is a port register because it ends scan chain 4, whose output is ``scan_out[4]``. Its clock comes through the decision buffer's entry clock gate and a three-level gated tree below it (``clkbuf_0``, ``clkbuf_3_2_0`` and ``clkbuf_4_4__f`` of ``g_entry[2].gclk_entry``), 593.8 ps at SS against the registers' mean of 548.8 ps. A probe of that database with the same arrival helper that the constraints source (``::clock_arrival::latencies``, midway between early and late) and the port registers found from the paths to and from the ports read the same figures as sign-off: 1,208 port registers, the mean 548.83 ps, ``entry_q[273]`` 44.96 ps over. It also showed the next two: ``u_src_store/src_ready`` at 41.30 ps and ``u_src_store/pin_valid_q`` at 37.06 ps, within the bound but close, behind leaf buffers 91 um from their parent (``clkbuf_leaf_282`` and ``_283`` under ``clkbuf_6_27__f``).

The ECO
-------

``flow/eco_skew.tcl`` swaps buffers on a far port register's own clock path, leaf first, to the twin one threshold flavour faster (LVT to SLVT here), whose footprint and pin shapes equal the LVT cell's, so that no wire changes. A swap stays only if the register moves nearer the mean at every loaded corner, no other port register ends further out than both the target (36 ps) and its own distance before (by more than 0.1 ps), and setup and hold get no worse than their bounds. ``make skew-eco`` at commit f649ee7, 13:19 to 13:27 UTC (times from the log files): extraction about 2 min, the swap run about 6 min. ``reports/5_4_skew.txt``::

    1478 port registers
    routed design: clk, 1208 port registers, furthest u_back/u_decision/g_entry[2].entry_q[273]$_DFF_P_ at 44.96 ps (slow 44.96, fast 22.98)
    routed design: setup worst 10.31 ps, hold worst -5.19 ps
    swapped clkbuf_4_4__f_..g_entry[2].gclk_entry BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for ..entry_q[273]: slow 41.30, fast 21.84 ps
    swapped clkbuf_3_2_0_..g_entry[2].gclk_entry BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for ..entry_q[273]: slow 37.06, fast 20.44 ps
    swapped clkbuf_0_..g_entry[2].gclk_entry BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for ..entry_q[273]: slow 31.81, fast 19.07 ps
    not kept: clkbuf_leaf_282_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for u_src_store/src_ready: u_src_store/pin_valid_q moves to 37.20 ps
    swapped clkbuf_6_27__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for u_src_store/src_ready: slow 34.41, fast 33.09 ps
    swapped clkbuf_leaf_283_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL for u_src_store/pin_valid_q: slow 21.55, fast 24.73 ps
    5 clock cells swapped, 1 swaps not kept
    after the swaps: clk, 1208 port registers, furthest u_src_store/src_ready$_SDFF_PP0_ at 34.52 ps (slow 34.52, fast 33.22)
    after the swaps: setup worst 10.31 ps, hold worst -5.19 ps
    wires: 187158 wired nets, 9006540 wire entries read; 187158 and 9006540 to be written

(hierarchy shortened with ``..``). Two earlier runs of the stage were stopped: the first on a name lookup (commit dfd2035), the second because it refused every swap for ``src_ready`` moving by 0.01 ps, the drift of the mean that any swap brings (commit f649ee7 allows 0.1 ps).

The ECO times both corners in one session. Its database was then timed one corner a session, as sign-off does, with the same extraction: the furthest port register was ``src_ready`` at 34.52 ps at SS, 34.17 ps at TT and 33.22 ps at FF, and the earliest ``g_group[1].vertical_part_q[9][7]`` at −23.2 ps at SS. The extraction is the one the hold ECO also reads; it equals run P27's line for line apart from its date.

The hold ECO then ran as in run P27 (``make final check-final NUM_CORES=8`` at commit f649ee7, 13:30 to 13:50 UTC): ``func`` read setup +10.31 ps and hold −5.10 ps at 4 endpoints, and swapped the same 17 cells to RVT for the same 10 endpoints below 5 ps, after which it read +5.88 ps; ``shift`` swapped none. A single-corner FF session on its database read hold +4.39 ps in ``func`` (``desc_data[20]`` to ``u_front/in_data[20]``), 1.5 ps below the ECO's own reading: the port budgets count from the register nearest the mean at every loaded corner (``at_mean_arrival``), which is another register when one corner is loaded than when two are.

``make check-final`` passed on the final database: utilization 55.47%, 187,634 cells (155,919 LVT, 17 RVT, 31,698 SLVT, 16.9%), pin edges, macros, routing layers and scan chains pass; ``SCAN SHIFT PASS: 8 chains, 29275 flops``; ``RESET SIM PASS: 9 control outputs known from reset cycle 4``. The layout picture drawn from it by ``scripts/layout_picture.py`` is the same file as run P27's, byte for byte.

The whole sign-off
------------------

``make signoff-record NUM_CORES=14`` at commit 7c59714 built the views and ran ``signoff run signoff/teesta_sdu.toml -j 14 --record`` on the final database, from 13:54 to 15:51 UTC, with ``make loop-timing`` and ``make timing-scan-enable`` (14:05 to 14:20) and a continuous-integration run at low priority beside it (``make test NUM_CORES=3 BENCH_CORES=2`` from a clean clone of commit 7c59714 with an empty HOME, which passed in 33 min 25 s). The pending list of commit 7c59714 holds no row. Its lines, in the order printed:

- N/A: ``rebuilt``, ``lock`` (no locked copy beside the clone's path), ``frozen``, ``antenna``, ``levels``, ``record`` (16 figures written to ``runs/signoff.csv``).
- PASS: ``size``, ``bench`` (15 of 15), ``structure``, ``design``, ``placement``, ``coverage``, ``mutants``, ``equiv``, ``grid``, ``gatesim`` (22 of 22), ``lvs`` (7 of 7), ``drc`` (3 of 3; 100,901 markers in the 16 rules that stock blocks break too, not judged; 190 of 946 windows), ``rtl`` (229 of 90,186 compare points on 20,000 random cycles), ``crossings``, ``parasitics``, ``electrical`` (13 of 13), ``macros``, ``slack`` (36 of 36), ``corners``, ``power`` (125.3 mW), ``ir`` (VDD 0.785%, 5.49 mV; VSS 1.534%, 10.7 mV), ``exceptions``, ``constrained``, ``clocks`` (16 of 16), ``sdc``, ``routing`` (6 of 6), ``goals``, ``faults`` (16 of 16).

The verdict: ``SIGNOFF PASS teesta_sdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record``.

The port skew items of ``clocks``, as printed in ``report.json``::

    port_skew/func/SS/clk   0.034521 ns (at most 0.042085), u_src_store/src_ready$_SDFF_PP0_/CLK at 0.5833, mean 0.5488; 0 of 1208 port registers over
    port_skew/func/TT/clk   0.034166 ns (at most 0.042085), u_src_store/src_ready$_SDFF_PP0_/CLK at 0.4467, mean 0.4125; 0 of 1208 port registers over
    port_skew/func/FF/clk   0.033216 ns (at most 0.042085), u_src_store/src_ready$_SDFF_PP0_/CLK at 0.3696, mean 0.3364; 0 of 1208 port registers over
    slew/func/TT            54.062 ps (at most 60), u_front/u_nbr_store/g_entry[25].value[44]$_DFF_P_/CLK; 0 of 29275 pins over

These are the figures that the single-corner sessions on the ECO's extraction gave, to the hundredth of a picosecond; the registers' mean arrival is run P27's (548.8 ps at SS). ``ring_clk`` and the ``shift`` items read as in run P27.

Worst slack by mode and corner, in ps, from the sign-off's ``slack`` items (the lesser of register and output checks):

====== ======== ======== ======== ======== ======== ========
mode   setup SS setup TT setup FF hold SS  hold TT  hold FF
====== ======== ======== ======== ======== ======== ========
func   +10.3    +144.8   +205.4   +20.6    +13.1    +4.4
shift  +660.0   +716.1   +745.7   +20.6    +13.1    +4.4
====== ======== ======== ======== ======== ======== ========

The worst setup path is run P27's (``pick_live[3]`` of lane group 1's vertical filter 4 to ``vertical_part_q[4][29]``, +10.307 ps). The output ``src_ready``, whose register the ECO clocks 6.8 ps earlier at SS, reads +170.3 ps at TT and +206.3 ps at FF (P27: +202.5 ps, then the worst setup check at FF); the worst setup at TT and FF is now ``mvf_data[57]`` to ``u_col_store/pin_data_q[57]``. The worst hold endpoint at FF is ``u_front/in_data[20]``'s D from ``desc_data[20]`` at +4.40 ps (P27: +5.72 ps at the same endpoint), below the hold ECO's 5 ps target but above the limit: the input's budget counts from the register nearest the mean, and the clock swaps changed which register that is at FF.

``make timing-scan-enable`` on this sign-off's SS and FF extraction reads ``scan_en`` with setup +2,930.9 ps at SS and hold +14.8 ps at FF (P27: +2,930.7 and +16.1 ps); its arrival at the SE pins moved by the same 1.3 ps as the reference register. ``make loop-timing`` on the same extraction is recorded in ``p28_loop_timing.rst``. The views built from this database read as run P27's: the abstract check passed, the models' figures equal run P27's to the tenth of a picosecond, the netlist holds 187,644 of 529,536 instances, and the ``func`` and ``shift`` SDC views name 1,207 and 29,961 objects, all found.

Before and after
~~~~~~~~~~~~~~~~

=============================== ===================== ========================
figure                          run P27               run P28
=============================== ===================== ========================
port skew, SS / TT / FF         45.0 / 37.9 / 35.4 ps 34.5 / 34.2 / 33.2 ps
setup, SS                       +10.3 ps              +10.3 ps
hold, FF                        +5.72 ps              +4.40 ps
hold, TT                        +12.5 ps              +13.1 ps
static IR drop, VDD / VSS       0.79% / 1.53%         0.79% / 1.53%
power, TT, workload             125.3 mW              125.3 mW
cells (LVT / RVT / SLVT)        155,924 / 17 / 31,693 155,919 / 17 / 31,698
verdict                         OPEN (clocks)         PASS
=============================== ===================== ========================

The release run
---------------

``signoff run signoff/teesta_sdu.toml -j 14 --release --out build/teesta_sdu/signoff_release`` at commit 10bda9b (the records of this run added; no flow, constraint or RTL file changed since commit 7c59714), in the same clone on the same final database and views, from 15:56 to 17:45 UTC, with the locked limits placed beside the clone for the ``lock`` check. Every group passed as in the record run, and ``lock`` (2 of 2) and ``record`` (18 of 18, the run's figures against ``runs/signoff.csv``) passed too. The verdict: ``SIGNOFF PASS teesta_sdu: 30 passed; not applicable: frozen, antenna, rebuilt, levels``.

What went unchecked: both ECOs have run on this one routed database only, so their figures for another layout are not known. The skew ECO loads the slow and fast corners together, not the typical one; the sign-off judged TT. No clean clone has run the whole flow with the skew ECO from synthesis.
