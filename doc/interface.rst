Mudanjiang-IDC interface specification
======================================

Mudanjiang-IDC arbitrates in-device coexistence between the handset's transmitters and its receivers. Eight
aggressor ports post transmit windows into eight timelines. A sample counter, kept in step with the cellular
modem's timer, is compared every cycle with the windows, and one blanking gate per victim receiver follows the
windows on the exact sample. For the three OFDM victims the same windows mark each symbol with a keep, derate or
erase code per subband, and the soft-bit lanes apply those codes to the demapper's log-likelihood ratios (LLRs)
on their way to the decoder.

This document specifies what is seen at the ports and in the registers of revisions A0, A1, B0, C0, C1, D0
and E0, which behave alike wherever no revision is named (see Revisions). Cycle numbers refer to rising edges
of the named clock. A signal "sampled at edge n" is the value present just before edge n, and an output "in
cycle n" is the value present from edge n to edge n+1.

Parameters
----------

=============== ======== ===================================================================
Name            Value    Meaning
=============== ======== ===================================================================
``LANES``       28       soft-bit lanes, 4 to 28; every port width below follows it
``TICK_CYCLES`` 12 or 14 core cycles a sample tick (T below): 12 in A0 to D0, 14 in E0
=============== ======== ===================================================================

Both are parameters of the package ``idc_pkg``. T is the ratio of the core clock to the 122.88 MHz sample
rate: 12 for a core clock of 1474.56 MHz, 14 for 1720.32 MHz (a period of 581.287 ps).

The ring window of the block is fixed at addresses 0x3000 to 0x3FFF.

Ports
-----

=============================== ===== ============== ============ =========================================
Port                            Dir   Width          Clock        Function
=============================== ===== ============== ============ =========================================
``core_clk``                    in    1                           core clock, 1474.56 MHz, E0 1720.32 MHz
``core_reset_n``                in    1              async        core domain reset, active low
``connectivity_clk``            in    1                           connectivity clock, 480 MHz
``connectivity_reset_n``        in    1              async        connectivity reset, active low
``ring_clk``                    in    1                           register ring clock, 100 MHz
``ring_reset_n``                in    1              async        register ring reset, active low
``llr_in_tvalid``               in    1              core         LLR beat valid
``llr_in_tready``               out   1              core         LLR input ready
``llr_in_tdata``                in    8*LANES        core         one signed LLR per lane
``llr_in_tuser``                in    11+5*LANES     core         victim, symbol, subband per lane
``llr_out_tvalid``              out   1              core         LLR beat valid
``llr_out_tdata``               out   8*LANES        core         processed LLRs
``llr_out_tuser``               out   11+5*LANES     core         tags of the beat, unchanged
``cellular_schedule_valid``     in    4              core         entry valid, one bit per port
``cellular_schedule_ready``     out   4              core         entry ready
``cellular_schedule_data``      in    256            core         port i on bits 64i+63 to 64i
``connectivity_schedule_valid`` in    4              connectivity entry valid, one bit per port
``connectivity_schedule_ready`` out   4              connectivity entry ready
``connectivity_schedule_data``  in    256            connectivity port i on bits 64i+63 to 64i
``time_sync_valid``             in    1              core         load the sample counter
``time_sync_tick``              in    32             core         sample tick to load
``blank_gate``                  out   4              core         0 NR, 1 LTE, 2 Wi-Fi, 3 GNSS
``ring_in_valid``               in    1              ring         flit present
``ring_in_flit``                in    50             ring         flit
``ring_out_valid``              out   1              ring         flit present
``ring_out_flit``               out   50             ring         flit
``scan_enable``                 in    1              test         shift enable
``scan_mode``                   in    1              test         test mode, bypasses reset synchronizers
``scan_in``                     in    19             test         chain inputs
``scan_out``                    out   19             test         chain outputs
=============================== ===== ============== ============ =========================================

In functional operation ``scan_enable`` and ``scan_mode`` are held low. Chains 0 to 15 are clocked by
``core_clk``, chains 16 and 17 by ``connectivity_clk`` and chain 18 by ``ring_clk``.

Valid and ready
^^^^^^^^^^^^^^^

An entry or beat is transferred at an edge that samples valid and ready both high. Valid must not depend on
ready. Every ready output comes from a register, and is low while the logic behind the port is in reset. The
register is gated by the reset itself, ``core_reset_n`` for ``llr_in_tready`` and the cellular readys and the
synchronized connectivity reset, which falls at the assertion, for the connectivity readys, so each ready
falls with its reset (section Clocks and resets).

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each reset port is asserted asynchronously and released
synchronously inside the block, in every domain that it reaches, by a two-stage synchronizer. Test mode
bypasses the synchronizers, as described below.

A reset must be held low for at least four cycles of its own clock (core 2.8 ns, or 2.4 ns in E0, connectivity
8.4 ns, ring 40 ns). Every clock that a reset reaches must run while the reset is held, and for at least four
of its own cycles after the release before the logic behind it is used. Resets may be asserted alone or
together, at any time.

======================== ============================================================================
Reset                    Effect
======================== ============================================================================
``core_reset_n``         Every core-domain register returns to its reset value, the timelines are
                         emptied, the sample counter becomes invalid, the gates go low and beats in the
                         LLR pipeline are dropped (``llr_out_tvalid`` falls within two cycles of the
                         assertion). ``llr_in_tready`` and ``cellular_schedule_ready`` fall at the
                         assertion, so that none is transferred at an edge after the first that samples
                         the reset low, and one transferred at that edge is lost with the reset. They
                         stay low until the mask stores are cleared, at most 264 cycles after the
                         release. The connectivity
                         FIFOs keep their entries and their write sides stay ready until full (four
                         entries). The entries are written to their timelines in the first cycles after
                         the release, while the mask stores are cleared. The ring node passes requests
                         for its window unchanged while it sees the core in reset (from at most one ring
                         cycle after the assertion until three ring cycles after the release). Requests
                         already in the request FIFO are kept and executed after the release. A request
                         taken after the assertion, before the node sees the core in reset, waits in the
                         request FIFO and is executed after the release. A read whose register access is
                         under way at the assertion is answered with an error response.
``connectivity_reset_n`` The four connectivity FIFOs are emptied on both sides, their entries are lost,
                         and ``connectivity_schedule_ready`` falls at the assertion, so that no entry is
                         transferred at a connectivity edge after the first that samples the reset low.
                         It stays low until the release and rises again four connectivity cycles after
                         it. An entry transferred at its port within four connectivity cycles and six
                         core cycles before the assertion may reach its timeline or be lost, and those
                         that reach it keep their order. The timelines keep what they hold.
``ring_reset_n``         The ring node, both ring FIFOs and the register bridge's request handling are
                         cleared, and ``ring_out_valid`` is low until the release. A request accepted
                         before the assertion may be executed or lost, and its response is lost. Every
                         configuration register keeps its value.
======================== ============================================================================

Test mode
^^^^^^^^^

With ``scan_mode`` high the reset ports drive their logic directly, without the synchronizers. A reset is
asserted as in functional operation, but the block responds to a release two cycles of the domain's clock
earlier. The table gives the exact edges on which the ports respond while ``scan_enable`` is low. Edge a is
the first edge of the named clock that samples the reset port low after its assertion, and edge r the first
that samples it high after its release. The four-cycle wait after a release does not apply in test mode, and a
port may be used from edge r+1.

======================== ==================== ==========================================================
Reset                    Clock                Response in test mode
======================== ==================== ==========================================================
``core_reset_n``         ``core_clk``         ``llr_in_tready`` and ``cellular_schedule_ready`` rise in
                                              cycle r+257, when the mask stores are cleared.
``core_reset_n``         ``ring_clk``         The ring node sees the core in reset from edge a+1 to edge
                                              r. It passes on every request for its window sampled at
                                              those edges. Requests sampled at edge a, or at edge r+1
                                              and later, are taken on the conditions of Register ring.
``connectivity_reset_n`` ``connectivity_clk`` ``connectivity_schedule_ready`` is low up to cycle r and
                                              rises in cycle r+1.
``ring_reset_n``         ``ring_clk``         ``ring_out_valid`` is low up to cycle r. The node forwards
                                              flits sampled at edge r+1 and later, and can take requests
                                              sampled at edge r+2 and later.
======================== ==================== ==========================================================

Leaving scan mode: ``scan_enable`` and ``scan_mode`` are brought low, and then all three resets are asserted
together, each for at least its minimum length. Shifting leaves random values in every register and SRAM, and
only the three resets together return the block to a known state.

Schedule ports and timelines
----------------------------

Timelines 0 to 3 are fed by cellular ports 0 to 3 and timelines 4 to 7 by connectivity ports 0 to 3. A
connectivity entry crosses into the core domain through a four-entry FIFO, and reaches its timeline within
four connectivity cycles plus six core cycles. The crossing counts in cycles of each clock, so its figures hold
at either clock ratio. A connectivity cycle is 3.072 core cycles in A0 to D0 and 3.584 in E0, three or four
core edges fall in each, and the bound above is 12.4 ns in A0 to D0 and 11.8 ns in E0.

Schedule entry
^^^^^^^^^^^^^^

======== ============= =================================================================
Bits     Field         Meaning
======== ============= =================================================================
31:0     start         first sample tick of the window, modulo 2\ :sup:`32`
51:32    duration      length in ticks
55:52    power class   0 to 15, higher is stronger
59:56    channel group 0 to 15, selects a subband range per victim
63:60    reserved      ignored
======== ============= =================================================================

Each timeline stores up to 128 entries in arrival order. Ready is low while it holds 128, so a port takes at
most 132 entries ahead of the tracker's two windows (128 in the timeline, two in the tracker and two in the
cellular port's register slice), or 134 on a connectivity port, whose FIFO holds four. The tracker may also
hold two entries on their way to a slot once it has dropped an entry (section Window tracker), and a port then
takes up to two more. The entries of one timeline must arrive in start order, must not overlap, and each
window must end less than 2\ :sup:`31` ticks after the sample counter's value at its arrival. A window that
reaches its timeline while the counter is invalid must end less than 2\ :sup:`31` ticks after the value of the
first sync.

A timeline is written from the port's side and read by its tracker. In A0 to C1 both use the one port of the
timeline's SRAM, so an entry also waits in a cycle in which the tracker takes from the same timeline. In D0 and
E0 the timeline is a two-port register file, and it refuses an entry only in reset and while it holds 128
entries. A write and a take in one cycle then both proceed, at different words, and leave the level unchanged.
Each port's ready otherwise follows the same rules in every revision: it stays low after a core reset until the
mask stores are cleared, a connectivity port stays ready through a core reset until its FIFO holds four entries,
and a cellular port's register slice still takes two entries ahead of a full timeline.

The tracker's take is registered and follows the level. An entry written into an empty timeline in cycle n is
therefore read at the end of cycle n+2 at the earliest, so in D0 and E0 no word is read at the edge after its
write.
A take from a full timeline frees a place from the next cycle, and an entry waiting for it is written one
cycle after the take.

A window's end tick is the first tick that it does not cover. It is taken modulo 2\ :sup:`32` and depends on
the timeline and the revision:

====================================== ======================== ========================
Timeline                               End tick in A0           End tick in A1
====================================== ======================== ========================
cellular (0 to 3)                      start + duration         start + duration
connectivity (4 to 7)                  start + duration + 1     start + duration
====================================== ======================== ========================

A window is active at tick t when start <= t < end, taken as a 32-bit comparison with the
window wrapping past 2\ :sup:`32` when end < start. A window whose end tick equals its start (duration 0, except
on an A0 connectivity timeline) is never active. The tracker, the gates and the marks all use this end tick, so
in A1 a connectivity window no longer covers tick start + duration.

Window tracker
^^^^^^^^^^^^^^

Each timeline has a tracker that holds its current and its next window in two slots, and both are compared
in every cycle. While the sample counter is valid, each held window is dropped as soon as (t - end) modulo
2\ :sup:`32` is below 2\ :sup:`31`, where t is the counter's value. While the counter is invalid nothing is
dropped. A window that has already ended when it reaches the tracker is dropped without effect. A window whose
start has passed when it reaches the tracker is active from then on.

The tracker takes up to one entry in every two core cycles and passes each in order through two stages to a
free slot. It takes while it holds fewer than two entries that it has taken and not dropped, those on their
way to a slot included, or fewer than four once it has dropped an entry, until a window that has not ended
reaches a slot or its timeline is empty. A window of duration 0 taken while the counter is valid is dropped
before it reaches a slot, one held while the counter is invalid is dropped as soon as the counter is valid,
and a window that has ended when it reaches its slot is dropped in its first cycle there. In a run of such
entries each costs the windows behind it two core cycles. Here a window of duration 0 is one whose end tick
equals its start, so an A0 connectivity window is never one. The exact rules, with T the tick length in core
cycles and windows of duration 0 not counted as places:

- Gates and marks are exact for every window that starts at least one tick after the end e of the window two
  places ahead of it in its timeline, provided that the k windows of duration 0 between it and the window
  before it, if any, meet 2k + 9 <= T(start - e). That is one such window for a start one tick after e and
  seven for two ticks at T = 12, and two and nine at T = 14.
- After a sync that loads X at edge n and ends both held windows and the next j entries of the timeline, the
  window behind them is on the gates from cycle n+9+2j at the latest, and is exact when
  2j + 7 <= T(start - X). That is two such entries for a start at X+1 and eight for X+2 at T = 12, and three
  and ten at T = 14.
- A window whose start has passed when it reaches the tracker, transferred at a cellular port at edge m, is
  on its gate from cycle m+8 when its timeline and tracker hold no other entry. Behind j entries transferred
  at that port at edges m-j to m-1, it is on its gate by cycle m+8+j when all of them have duration 0, and by
  cycle m+11+j otherwise. A window that starts within that time is on its gate from its start or from that
  cycle, whichever is later.

Sample counter and time sync
----------------------------

The 32-bit sample counter counts 122.88 MHz sample ticks, one every T core cycles. The T cycles of each tick
are its phases 0 to T-1. When ``time_sync_valid`` is sampled high at edge n, the
counter holds ``time_sync_tick`` (S) in cycles n+1 to n+T, S+1 in cycles n+T+1 to n+2T, and so on, with cycle
n+1 in phase 0. The counter is invalid after a core reset until the first sync. A sync may arrive at any time,
and a later sync ends the tick in progress with cycle n and restarts the phases. A sync sampled during a core
reset, or at one of the first four edges that sample the release, may be lost. A sync that loads the value and phase that the
counter would have had changes nothing.

In E0 a tick has 14 phases, and the predictor does a tick's work in the same phases as in D0: the symbol grids
settle on the tick by phase 3 and the windows are marked one tracker per cycle in phases 4 to 11. Phases 12 and
13 are idle. A sync is taken alike in every phase, 12 and 13 included: when cycle n is in phase 12 or 13 of the
old tick, S is on the counter from cycle n+1 and on the gates from cycle n+2, as after a sync in any other
phase.

Blanking gates
--------------

``blank_gate[v]`` in cycle m+1 reflects the counter's value t in cycle m: it is high when some held window w
is active at t, its timeline's bit in ``GATE_CONFIG[v].enable`` is set, and its power class is at least
``GATE_CONFIG[v].class_min``. So, after a sync of S at edge n, tick S+k is shown on the gates in cycles
n+2+Tk to n+1+T(k+1), and a window alone on its gate holds it high from cycle n+2+T(start-S) until cycle
n+1+T(end-S), so each edge of its gate is the first core edge of a tick on the gates. With the same entry, a
connectivity window's gate falls 12 cycles earlier in A1 than in A0. The gates are low while the counter is
invalid. Victims are 0 NR, 1 LTE, 2 Wi-Fi and 3 GNSS.

GNSS tail (C1)
^^^^^^^^^^^^^^

In C1, D0 and E0, ``GATE_CONFIG[3].tail`` (bits 15:12, g = 0 to 15, reset 0) holds ``blank_gate[3]`` high
for g more sample ticks after the last tick on which the rule above holds it high, while the transmitter's
power amplifier ramps down. The tail counts phase ends: the last cycle of each tick of the counter (phase T-1), at whose
end the counter steps to its next tick or, when a sync was sampled at the edge that began that cycle, is
loaded by the sync instead. The exact rule:

- Let cycle L be the last cycle of a run of cycles in which the rule above holds ``blank_gate[3]`` high, and g
  the field's value in cycle L. Counting the phase ends in cycle L and later, the gate stays high after cycle L
  up to and including the cycle after the g-th of them. So, after a sync of S at edge n and with no sync after it, a window alone on the GNSS
  gate holds it high from cycle n+2+T(start-S) until cycle n+1+T(end+g-S) instead of n+1+T(end-S).
- A later window that begins inside the tail joins it: with windows [s1, e1) and [s2, e2), e1 <= s2, the gate
  stays high from cycle n+2+T(s1-S) until cycle n+1+T(e2+g-S) with no low cycle when s2 <= e1+g, and is low
  in cycles n+2+T(e1+g-S) to n+1+T(s2-S) when s2 > e1+g. The second window's end starts a new tail.
- g = 0 behaves exactly as C0. Victims 0 to 2 have no tail.
- Core reset, and the counter turning invalid (which happens only in a core reset): the gate and its tail
  fall at once, as in C0. With edge a the first core edge that samples ``core_reset_n`` low, ``blank_gate`` is
  low from cycle a+1 while the reset lasts and then while the counter is invalid, and the count is cleared.
  The reset also clears ``tail``.
- A sync restarts the phase, so the rest of the tail is counted in ticks of the new phase: a sync sampled at
  edge n, with r phase ends of the tail still to count after cycle n, holds the gate until cycle n+1+Tr
  unless a window active at the new ticks holds it longer. Cycle n is itself a phase end, and is counted, when
  the sync replaces a step of the counter. So a sync that loads the value and phase that the counter would
  have had changes nothing, as for the other gates.
- A write of ``tail`` takes effect from the next window end: the tail's length is taken from the field in
  cycle L alone, so a running tail is never lengthened or cut by a write, and a write that reaches the field
  during a window, up to its cycle L, sets the tail of that window's end.
- The tail follows ``GATE_CONFIG[3].enable`` and ``class_min`` through the gate it extends: a window whose
  timeline's enable bit is clear, or whose class is below ``class_min``, neither raises the gate nor starts a
  tail.
- In scan mode the tail's registers shift in the chains like the others, and leaving scan mode needs the three
  resets as for every register.

Symbol grids
------------

Victims 0 to 2 each have a symbol grid, programmed by ``GRID_START`` (B\ :sub:`0`), ``SYMBOL_LENGTH`` (L
whole ticks and R in 1/125 tick) and ``LONG_SYMBOL`` (E extra ticks every N symbols). Symbol k starts at tick
B\ :sub:`k`, with

    B\ :sub:`k+1` = B\ :sub:`k` + L + c\ :sub:`k` + (E if N > 0 and k mod N = 0, else 0)

where c\ :sub:`k` is the carry of a remainder accumulator a: a\ :sub:`0` = 0, and c\ :sub:`k` = 1 with
a\ :sub:`k+1` = a\ :sub:`k` + R - 125 when a\ :sub:`k` + R >= 125, else c\ :sub:`k` = 0 with
a\ :sub:`k+1` = a\ :sub:`k` + R. Every NR, LTE and Wi-Fi symbol length is a whole number of 1/125 ticks, so the
grid never drifts. The symbol number is k modulo 512 and is the tag that the demapper puts on the symbol's LLRs.

================ ========= ======= ===== =====
Grid             L         R       E     N
================ ========= ======= ===== =====
NR, 30 kHz       4384      0       64    14
LTE, 15 kHz      8768      0       64    7
Wi-Fi, 4.0 us    491       65      0     0
Wi-Fi, 3.6 us    442       46      0     0
Wi-Fi, 16 us     1966      10      0     0
================ ========= ======= ===== =====

L must be at least 256. Writing ``GRID_CONTROL.enable`` from 0 to 1 starts the grid at symbol 0. ``GRID_START``,
``SYMBOL_LENGTH`` and ``LONG_SYMBOL`` must be written while the grid is disabled. ``MARK_CONFIG``,
``DERATE_SCALE`` and ``GROUP_RANGE`` may be written at any time, and each tick is marked with the values in
force, so a tick marked while a write lands may take either value.

Boundaries are absolute ticks. While the grid is enabled and the counter is valid, the grid's current symbol k
has ended when (t - B\ :sub:`k+1`) modulo 2\ :sup:`32` is below 2\ :sup:`31`, and the grid then moves to k+1.
Before B\ :sub:`0` (the same test against B\ :sub:`0` fails) no symbol is current.
After a sync that moves the counter past the end of the current symbol, or when B\ :sub:`0` has passed at the
enable, the grid catches up until the current symbol contains t. A symbol that it steps over, because the
counter passed its end before the grid reached it, has no tick marked and reads as all keep with unity scales.
The grid finds the symbol that contains t by a search of its own, with strides of 2\ :sup:`m` symbols doubled
while they fit and then halved down to one, a stride a cycle, and enters it. The mask store flags the addresses
of the symbols stepped over at once (every address when they are 512 or more), and a flagged address reads
keep with unity scales until a word is written to it. Section Marks gives when each symbol is final. The grid
never steps back: after a sync that moves the counter back, ticks before B\ :sub:`k` are not marked. Clearing
``GRID_CONTROL.enable`` in mid-symbol drops that symbol, and no word is written for it.

Marks
^^^^^

During each tick t of symbol k, every held window that is active at t and whose timeline's bit in
``MARK_CONFIG[v].enable`` is set marks the subbands of its channel group's range for victim v,
``GROUP_RANGE[v]`` first to last (none when first > last): erase when its power class is at least
``MARK_CONFIG[v].erase_min``, else derate. A subband's code for the symbol is the most severe over the whole
symbol (erase over derate over keep). The scale of quarter band q (subbands 8q to 8q+7) is the smallest
``DERATE_SCALE[v]`` entry of the classes of the derating windows whose range touches the quarter band, or 64 (unity) when
none does. A tick that a
sync cuts short may be left unmarked, or marked in part.

A window whose end tick is B\ :sub:`k+1` marks symbol k and not symbol k+1. A connectivity window with
start + duration = B\ :sub:`k+1` therefore marks symbol k alone in A1, while in A0 it also covers tick
B\ :sub:`k+1` and marks symbol k+1 as well.

The symbol's codes and scales are final 32 core cycles after the counter first shows B\ :sub:`k+1`, also after
a catch-up, as below. Each finished symbol is written to the victim's mask store at address k modulo 512. Until
it is written, beats for that symbol read it from the pending word. The store's two banks hold the even and the
odd addresses, and a bank writes a pending word in a cycle without a look-up of that bank. The LLR input
must leave at least one cycle in every 4,096 without a beat of a given victim and symbol parity, so that the
pending words are written before the next symbols of the same parity are finished.

When syncs end symbols early, or catch-ups come close, more words can finish before such a cycle, also when
the input keeps that rule, so the store holds the LLR input while its pending slots are full. Each bank of an
E0 store has three slots of its own; the four slots of an A0 to D0 store are shared by its banks, and a fifth
word waits in the mask writer, where the look-up reads it too. When the slots are full after edge e (all
three of a bank in E0, all four in A0 to D0), the store holds the input, and a bank that holds a full slot
writes a word at edge w, the first edge from e+1 on that ends a cycle without a look-up of that bank, and w is
e+3 at the latest. ``llr_in_tready`` is low in the cycles after edges e+1 to w, one to three cycles, and high
in the cycle after edge w+1 at least. A hold follows only a word that fills the last free slot, so there is at
most one hold per word finished. No word is lost or late, so the finality rules below hold for any beats. With
syncs inside symbols in every other tick, the held victim's beats can lose about a tenth of the input's cycles
to holds.

Finality after a catch-up
"

Let n be the edge that samples a sync that moves the counter past the end of the current symbol, or the
edge at which ``GRID_CONTROL.enable`` turns 1 (within 16 core cycles of the ring edge that takes the write) with
B\ :sub:`0` in the past. Then:

- every symbol whose end the counter shows is final 32 core cycles after the counter first shows
  B\ :sub:`k+1`, as without a catch-up;
- a symbol that the grid steps over is final, as all keep with unity scales, for beats sampled at edge n+48
  or later;
- ticks that the counter shows before cycle n+80 may be left unmarked, or marked in part, and every later tick
  is marked. The symbol that contains the counter's value before the sync keeps the marks of its ticks shown
  until then, and is final as a symbol stepped over is.

When such edges come less than 96 cycles apart, they form a group (at 96 to 159 cycles apart they may or may
not), with n the last of them: the symbol that the grid entered at the end of an earlier catch-up of the group
is stepped over as well; every symbol whose end the counter shows, or that the grid steps over, before cycle
n+128 is final for beats sampled at edge n+192 or later; ticks shown before cycle n+224 may be left unmarked;
and the rules above hold for later symbols as after a single edge n. Edges or groups 160 or more cycles apart
each follow the rules above. Before a symbol is final, its beats read the codes that the store holds.

Codes
^^^^^

===== ========= ==================================================
Code  Name      Lane output
===== ========= ==================================================
0     keep      the input LLR unchanged
1     derate    the input LLR times the quarter band's scale
2     erase     0
3     reserved  0
===== ========= ==================================================

A derated LLR is x times s/64, where x is the signed 8-bit input and s the unsigned 8-bit scale (Q2.6, 64 is
unity). The product p = x * s is rounded half away from zero to p/64 and saturated to -127 to 127:
y = sign(p) * floor((\|p\| + 32) / 64), limited to that range.

LLR path
--------

=========== ============================================================
Bits        ``llr_in_tuser`` field
=========== ============================================================
1:0         victim: 0 NR, 1 LTE, 2 Wi-Fi, 3 none (every lane keeps)
10:2        symbol number, modulo 512
15+5i:11+5i subband of lane i, 0 to 31
=========== ============================================================

Lane i carries the LLR on ``llr_in_tdata[8i+7:8i]``. A beat sampled at edge n appears on the outputs in cycle n+6,
sampled by the decoder at edge n+7: the latency is seven cycles, always. ``llr_out_tuser`` is the beat's
``llr_in_tuser``. While ``llr_out_tvalid`` is low, ``llr_out_tdata`` and ``llr_out_tuser`` hold the last beat's
values. Before the first beat after a core reset they are undefined. ``llr_in_tready`` is low only in a core
reset, while the mask stores are cleared after it, and for up to three cycles at a time while a mask store
holds the input to write a pending word (section Marks). The decoder takes every beat.

Each lane reads the code of its subband from the beat's victim and symbol, and the scale of the subband's
quarter band. A victim whose grid is disabled when the beat is looked up, one cycle after it is sampled, reads keep for
every subband. The look-up sees the last word written for the symbol's address, or a pending word for that
symbol, and keep with unity scales while the address is flagged after a catch-up (section Symbol grids). After a
core reset every address reads keep with unity scale until it is written.

A beat for symbol k of victim v must arrive once symbol k is final (section Marks: 32 or more cycles after the
counter first shows B\ :sub:`k+1`, and after a catch-up as stated there), and before
symbol k+512 is finished. A symbol
that the grid steps over is finished when the counter passes its end. Earlier or later beats read the codes that
the store holds.

Register ring
-------------

Flit
^^^^

======== ========== ==========================================================
Bits     Field      Meaning
======== ========== ==========================================================
49:48    opcode     0 idle, 1 write, 2 read, 3 read response
47:32    address    byte address; requests are word aligned
31:0     data       write data, or read data in a response
======== ========== ==========================================================

A slot is empty when ``ring_in_valid`` is low or its opcode is idle. The node registers every flit once and
forwards it in the next ring cycle, except requests that it takes. A request is for the node when address bits
15:12 are 0x3. The node takes a write when its request FIFO has room and it does not see the core in reset,
and a read under the same conditions when fewer than four reads are outstanding, or when a
response leaves in its slot. A request that is not taken
passes on unchanged and returns to the ring master, which sends it again. The order of requests that the node
takes is kept. A request that was passed on is not ordered with later ones, so a master that needs order waits
for a full round trip before it sends a dependent request.

Every read that is taken gets exactly one response. It leaves in the first empty slot (or the slot of a taken
request) after the data is ready, with the request's address and the data. A read that a core reset cut short
is answered with address bit 0 set and data 0. One access per ring cycle is sustained. A write takes effect
within 16 core cycles of the ring edge that takes it, and so within 4 ring cycles. A read's data is ready within
four ring cycles of the ring edge that takes it, and a read taken after a write to the same register returns the
written value. Otherwise a read returns the register's value at some moment between its taking and its response.

Registers
^^^^^^^^^

Addresses are offsets in the window. Unlisted addresses and reserved bits read 0 and ignore writes. Writes to
read-only fields are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see fields
     - 31:16 0x1DC0, 15:8 ``LANES``, 7:0 revision 0
   * - 0x004
     - ``STATUS``
     - RO, and in A1 bit 2 W1C
     - 0
     - 0 tick valid, 1 mask stores clearing, 2 late_schedule in A1 (reserved in A0), 15:8 timeline i full on
       bit 8+i
   * - 0x008
     - ``LEVEL_CELLULAR``
     - RO
     - 0
     - timeline i (0 to 3) entries on bits 8i+7:8i
   * - 0x00C
     - ``LEVEL_CONNECTIVITY``
     - RO
     - 0
     - timeline 4+i entries on bits 8i+7:8i
   * - 0x010
     - ``TICK``
     - RO
     - 0
     - the sample counter
   * - 0x100+4v
     - ``GATE_CONFIG[v]``
     - RW
     - 0
     - 7:0 enable (timeline i on bit i), 11:8 class_min; v is 0 NR, 1 LTE, 2 Wi-Fi, 3 GNSS; in C1, D0 and
       E0, 15:12 tail of ``GATE_CONFIG[3]`` (see GNSS tail), reserved and reading 0 for v 0 to 2 and in A0 to
       C0
   * - V+0x00
     - ``GRID_CONTROL``
     - RW
     - 0
     - 0 enable
   * - V+0x04
     - ``GRID_START``
     - RW
     - 0
     - 31:0 B\ :sub:`0`
   * - V+0x08
     - ``SYMBOL_LENGTH``
     - RW
     - 0
     - 15:0 L, 22:16 R (0 to 124)
   * - V+0x0C
     - ``LONG_SYMBOL``
     - RW
     - 0
     - 15:0 E, 24:16 N
   * - V+0x10
     - ``MARK_CONFIG``
     - RW
     - 0
     - 7:0 enable, 11:8 erase_min
   * - V+0x20+4j
     - ``DERATE_SCALE[j]``
     - RW
     - 0x40404040
     - class 4j+b on bits 8b+7:8b, j 0 to 3
   * - V+0x40+4j
     - ``GROUP_RANGE[j]``
     - RW
     - 0x1F001F00
     - group 2j: 4:0 first, 12:8 last; group 2j+1: 20:16 first, 28:24 last; j 0 to 7

The registers from ``GRID_CONTROL`` on are repeated for each OFDM victim at V = 0x200 + 0x100v (v is 0 NR,
1 LTE, 2 Wi-Fi). ``TICK`` reads 0 while the
counter is invalid. ``LEVEL`` counts the entries that a timeline holds, not those in its tracker.

Late-schedule flag
^^^^^^^^^^^^^^^^^^

In A1, ``STATUS.late_schedule`` records that a schedule entry arrived for a full timeline. It is set at edge
n+1 when, in cycle n, some timeline holds 128 entries (its full bit in ``STATUS``) and an entry waits to be
written to it. It then stays set until a ring write or a core reset clears it.

========================== ==========================================================================
Event                      Effect on ``late_schedule``
========================== ==========================================================================
cellular port i            Sets it while the port holds an entry that it has taken and not yet written
                           and timeline i holds 128 entries. With 128 entries in the timeline and two
                           in its tracker, the next entry that the port takes sets it: an entry
                           transferred at edge m, while the timeline holds 128 entries in cycle m,
                           sets it at edge m+1 at the latest.
connectivity port i        Sets it while the oldest entry in the port's FIFO has reached the core
                           side and timeline 4+i holds 128 entries. An entry that finds the FIFO
                           empty reaches the core side at the second or third core edge after its
                           transfer, and sets the flag at the next core edge.
ring write to ``STATUS``   With bit 2 at 1, clears it at the edge after the write is performed, unless
                           the same edge sets it. A write with bit 2 at 0 leaves it as it is. The
                           write's other bits are ignored.
``core_reset_n``           Clears it from the second core edge after the assertion. After the release
                           it stays 0 until a timeline is full again and a further entry waits for it.
``connectivity_reset_n``   None. The FIFOs are emptied, so an entry that waited there no longer sets
                           the flag.
``ring_reset_n``           None. A clear that the reset cuts short may be executed or lost.
========================== ==========================================================================

Where requests meet
-------------------

========================================== ===================================================================
Case                                       Outcome
========================================== ===================================================================
Mask writer and LLR look-up on one bank    The look-up wins. The writer waits for a cycle in which the
                                           look-up does not read that victim's bank. Beats read the pending
                                           word meanwhile. A store whose pending slots are full holds the
                                           LLR input until a word is written (section Marks).
Schedule entry for a full timeline         Ready is low and the entry waits at the port. In A1 the waiting
                                           entry sets ``STATUS.late_schedule``.
Schedule entry and a take on one timeline  In A0 to C1 the take wins and the entry waits one cycle. In D0
in one cycle                               and E0 both proceed and the level is unchanged. At 128 entries
                                           the entry waits, in D0 and E0 too, and is written in the next
                                           cycle.
Ring write to a register that the core     In A0 no register is written by both. In A1 the core sets
updates                                    ``STATUS.late_schedule`` and a ring write clears it, as the next
                                           three rows give. Other writes to ``STATUS``, ``LEVEL`` and
                                           ``TICK`` are ignored.
Set and clear of ``late_schedule`` in one  The set wins and the flag stays 1. An entry that waits at a full
cycle (A1)                                 timeline sets it in every cycle, so a clear written while the
                                           entry waits leaves the flag set.
Set of ``late_schedule`` during a core     The reset wins. A set at the first core edge after the assertion
reset (A1)                                 is undone at the next edge, and the flag reads 0 after the
                                           release.
Set of ``late_schedule`` in the first      Does not occur. The flag and the timelines leave the reset at the
cycle after a core reset (A1)              same edge with every timeline empty, so no entry waits at a full
                                           one. Entries that a connectivity FIFO kept through the reset are
                                           written to the empty timeline without setting the flag. The
                                           earliest set needs a timeline refilled to 128 entries and one
                                           more entry for it.
Time sync during a window                  The gates and marks follow the counter. A window is active for
                                           the ticks that the counter shows, and ended windows are dropped.
Two windows of one timeline on one tick    Both are compared. The gate is their OR, the code the more severe.
                                           In A0 this happens when a connectivity window starts on the last
                                           tick (start + duration) of the one before it. In A1 the two abut
                                           and share no tick.
Ring requests in consecutive ring cycles   Taken in order while the FIFOs have room, else passed on.
Core reset during a ring read              The read is answered with an error response.
Connectivity entry during a core reset     Accepted while the FIFO has room, written to the timeline after
                                           the release.
========================================== ===================================================================

Memory views
------------

The timelines of A0 to C1 use the one-port SRAM ``fakeram7_128x64``, and those of D0 and E0 the two-port
register file ``fakeregfile_128x64``. The mask and scale SRAMs are the same in every revision. The register
file's pins are as follows.

=============== ===== ===== ==========================================================
Pin             Dir   Width Use in D0 and E0
=============== ===== ===== ==========================================================
``rclk``        in    1     ``core_clk`` behind the read clock gate, enabled by a take
``ren_in``      in    1     read enable, active high, the take
``raddr_in``    in    7     read pointer
``rdata_out``   out   64    entry read, held until the next read
``wclk``        in    1     ``core_clk`` behind the write clock gate, enabled by a write
``wen_in``      in    1     write enable, active high, the write
``waddr_in``    in    7     write pointer
``wdata_in``    in    64    entry written
``wmask_in``    in    64    tied high
=============== ===== ===== ==========================================================

Both clock gates take ``scan_enable`` as their test enable. The Liberty view has no timing arc between the two
clocks, which is why no word may be read at the edge after its write (see Schedule ports and timelines).
Nothing in the Liberty or LEF view fixes the polarity of the write mask. The project's model of the register
file, used by the testbench and by the sign-off's gate-level simulation, assumes that a mask bit of 1 writes
its data bit. This is an assumption of the views that the memory's supplier must confirm. The kit's Verilog
model of the register file has one port and does not match its LEF and Liberty, so it is not used.

Revisions
---------

A1 is a metal-only change of A0, and B0 is a full-mask revision that behaves as A1. C0 is B0's RTL in a
smaller layout and behaves as B0. C1 is a metal-only change of C0 that adds the GNSS tail and behaves as C0
with ``tail`` at 0. D0 is a full-mask revision in C0's slot with C1's function and the timelines in
register files. E0 is a full-mask revision in A0's slot, for a faster speed grade of the first chip, with D0's
function and memories and a core clock of 1720.32 MHz. ``ID`` reads revision 0 in each, so the chip's own
revision register, not the block's, tells them apart. Every register, port and reset not named below behaves
alike in the seven, and neither the clock gating of B0 to E0 nor the re-timing inside E0 shows at a port.

=================================== ====================== ====================== ======================
Behaviour                           A0                     A1, B0 and C0          C1, D0 and E0
=================================== ====================== ====================== ======================
connectivity window end tick        start + duration + 1   start + duration       start + duration
last tick that a connectivity       start + duration       start + duration - 1,  start + duration - 1,
window gates and marks                                     none for duration 0    none for duration 0
connectivity window with start +    also marks symbol k+1  leaves symbol k+1      leaves symbol k+1
duration = B\ :sub:`k+1`                                   unmarked               unmarked
``STATUS`` bit 2                    reserved, reads 0      ``late_schedule``,     ``late_schedule``,
                                                           write 1 to clear       write 1 to clear
``GATE_CONFIG[3]`` bits 15:12       reserved, read 0       reserved, read 0       ``tail``, read-write,
                                                                                  reset 0
``blank_gate[3]`` after a window    falls with the window  falls with the window  held g = ``tail``
                                                                                  more ticks (GNSS tail)
=================================== ====================== ====================== ======================

D0 differs from C1 only at the timelines' write side, and E0 from D0 in the core clock, the tick length and the
mask store's pending slots (section Marks). Otherwise every behaviour of E0 counted in ticks, symbols, entries
or beats is D0's, and every figure given in core cycles keeps its value, the LLR latency of seven cycles with a
spread of 0 included; the figures that the sections above give in terms of T change with it.

=================================== ======================= ======================= =======================
Behaviour                           A0 to C1                D0                      E0
=================================== ======================= ======================= =======================
entry for a timeline in a cycle     waits one cycle         written, level          written, level
with a take from it                                         unchanged               unchanged
timeline memory                     ``fakeram7_128x64``,    ``fakeregfile_128x64``  ``fakeregfile_128x64``
                                    one port
core clock                          1474.56 MHz             1474.56 MHz             1720.32 MHz
core cycles a tick (T)              12                      12                      14
tick S+k on the gates after a sync  cycles n+2+12k to       cycles n+2+12k to       cycles n+2+14k to
of S at edge n                      n+13+12k                n+13+12k                n+15+14k
mask store's pending slots          four, shared by the     four, shared by the     three in each bank
                                    banks                   banks
=================================== ======================= ======================= =======================
