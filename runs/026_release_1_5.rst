Run 26: release 1.5
===================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit 75f88fd with an empty ``build/``, alone
on the machine, and ended with exit code 0 after 101 minutes. It rebuilt the seven revisions from the committed
files and signed each off::

   SIGNOFF PASS mudanjiang_idc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_a1-change_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_c1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mudanjiang_idc_e0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release: all 18 released files equal the release

The project's own checks, proofs and XORs of every revision passed on the way, and the hand-off views of the
seven revisions were written and read back, with ``views-slot``, ``views-slot-d0`` and ``views-slot-e0``
passing. The record added E0's rows to ``runs/signoff.csv`` and left every other row as committed, so every
figure of A0 to D0 equals run 24's. Release 1.5 is commit 75f88fd.

Where the time goes
-------------------

The revisions ran in chains side by side (``make signoff``): A0's and B0's layouts alone first, then A0's
checks and sign-off followed by A1's two steps, B0's sign-off followed by C0, and E0, side by side, and C1 beside
D0 once B0, C0 and E0 had ended. Minutes from the start, by the time each sign-off's report was written:

================================= ============== ===============================================
Step                              Ends at (min)  Chain
================================= ============== ===============================================
A0 and B0 layouts                 4              alone, eight threads
B0 signed off                     28             B, six jobs
A0 signed off                     31             A, five jobs
E0 layout, checks, signed off     9, 51          E, four threads and four jobs
C0 layout, signed off             31, 55         B
A1 change 1 signed off            63             A
A1 both changes signed off        87             A
C1 signed off                     90             C1, five jobs
D0 layout, signed off             64, 96         D0, five jobs
power, release check, views       101            alone
================================= ============== ===============================================

Each sign-off takes 25 to 45 minutes, most of it one single-threaded timing audit of both modes, so three of
them side by side use the machine far better than one after another (release 1.4's six took 275 minutes).
The layout stages replay quickly: a stage's inputs and settings are those of the earlier builds, and the
layout tool reuses its earlier results. The used memory, sampled every 20 seconds, peaked at 34.0 GB of 47 GB
while three sign-offs ran side by side, and the 1-minute load stayed at or below 16.4 on 15 cores. Four threads
in the layout chains gave the same netlists and DEFs as eight: all 18 released files are equal, and E0's
layout equals run 25's trial 2, built with four threads in the working tree.

E0
--

Sign-off's worst paths::

   setup/func/SS   0.007409 ns, cellular_schedule_data[62] to g_cellular[0].u_port.cellular.main_data[62]$_DFFE_PP_/D
   hold/func/FF    0.002697 ns, cellular_schedule_data[22] to g_cellular[0].u_port.cellular.main_data[22]$_DFFE_PP_/D
   setup/shift/SS  0.21693 ns, g_connectivity[3]...u_fifo.storage[2][50]$_DFFE_PP_/QN to g_timeline[7]...memory/wdata_in[50]
   min_period      0.42429 ns, g_timeline[0].u_timeline.u_store.memory/rclk
   drop/VDD        1.6707 % (at most 3), 11.7 mV at clkbuf_leaf_150_core_clk (39.96, 128.79)
   drop/VSS        2.145 % (at most 3), 15 mV at g_cellular[0].u_port.cellular.main_data[54]$_DFFE_PP_ (8.721, 119.88)
   port_skew/func/SS/core_clk  0.014102 ns (at most 0.03), 0 of 1353 port registers over

Figures: 72.00 mW on the locked workload, 1.72032 G LLR/s a lane (48.169 at 28 lanes), latency 7 cycles with a
spread of 0, 56,151 placed cells of 8,611.0 um2, 45,883 synthesized cells, coverage 99.7% of lines and 98.9% of
branches, 28 of 30 mutants and 20 of 20 control mutants caught. The two survivors are the reset bypass cell's
pin B1 and bit 6 of victim 1's scale minimum, the two that A0 and C1 also leave and that ``make formal`` proves
unobservable; E0 changes neither unit.

Through the register files (``make e0-paths``)::

   SS setup from the reads    179.7 ps  g_timeline[1]...memory/rdata_out[59] to u_predictor.g_tracker[1].u_tracker.slot_group[7]
   SS setup into the pins     215.0 ps  g_connectivity[3]...u_fifo.storage[1][39] to g_timeline[7]...memory/wdata_in[39]
   FF hold from the reads     158.8 ps  g_timeline[4]...memory/rdata_out[10] to u_predictor.g_tracker[4].u_tracker.slot_start[42]
   FF hold into the pins       17.3 ps  g_timeline[4].u_timeline.read_pointer[6] to g_timeline[4]...memory/raddr_in[6]

Clock gates and tree (``make e0-latency``): 239 gates, none with a register more than 27.3 um away; gated core
registers have an insertion delay of 208.6 to 239.9 ps at SS and free ones 212.6 to 231.5 ps.

Hold buffers by cause at FF (``make e0-hold-causes``, against B0's):

=================== ===== =====
Cause               B0    E0
=================== ===== =====
port inputs         1,760 1,635
register-file pins  n/a   757
SRAM pins           860   383
scan                29    20
gated registers     51    51
free registers      12    16
**all**             2,712 2,862
=================== ===== =====

Power by cell class against D0's (``make e0-power``; D0's figures are at 1474.56 MHz, and 14/12 of them is
40.33 mW of cells):

=================================== ====== ======
Cells (mW)                          D0     E0
=================================== ====== ======
flops                               12.94  15.10
clock-tree buffers and gates        5.99   6.77
SRAM and register-file views        8.29   9.13
other buffers, inverters and logic  6.88   8.31
hold buffers                        0.47   0.49
**all cells**                       34.57  39.80
stated memory powers                27.60  32.20
**total**                           62.17  72.00
=================================== ====== ======

E0 stays 0.53 mW below D0's power taken 14/12 higher (72.53 mW). At 14/12, D0's flops would spend 15.09 mW,
its clock tree and gates 6.99, its memory views 9.67 and its other buffers and logic 8.03: E0's flops match
although it has 107 more of them, its tree and memory views spend less, and its other buffers and logic spend
0.28 mW more, the cost of the SLVT cells, the upsizing and the lanes' wider stage.

Found after the run: ``make views`` took the timing models' constraints from ``constraints/func.sdc`` for every
revision, so E0's models carry a minimum period on ``core_clk`` of 570.2 ps at SS (451.4 TT, 418.7 FF), A0's
20 ps of setup uncertainty included, where E0's own 17.5 ps gives 567.7 ps (448.9, 416.2). Every other arc of
the three models is equal. Commit 5f3bfd2 gives each revision its own functional constraints for the models;
the views of A0 to D0 are unchanged by it.

After the run, ``make e0-beats`` (the project's own estimate at three LLR beat rates, outside ``make signoff``)
on this run's layout first read the locked workload 3.0% below the sign-off's 72.00 mW and failed its own
calibration: its power run read ``constraints/func.sdc`` and so took E0's clock at A0's 678 ps (2.95e9
transitions a second on ``core_clk``). With the functional constraints taken from the mode
table (commit fa78699), it reads 72.27 mW, +0.38%, and gives 54.52, 72.27 and 74.63 mW with no beats, the
locked workload's beats (82.9% of cycles) and a beat every cycle (98.7%).
