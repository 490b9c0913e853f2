=====================================
Closure history
=====================================

1 Runs
======

The table of every run is ``runs.csv``, and each run that decided something
has a record of its own in this folder. The steps below are those that
changed the layout on the way to sign-off.

2 Slice
=======

The first whole runs of the slice (s02 to s04) were clean in DRC, LVS and
antennas, and the slice's tree gave 1.28 to 1.46 ns of insertion with 0.18 ns
of skew. Splitting the long wires from the bank read-data pins cleared a
66 fF output load of s02 but left the bank 3 read path 0.081 ns short of
setup at the slow corner (s04, s05). The capture registers had been placed
300 um to 1 mm from the macro.

Registers that capture or drive an SRAM pin on a net of their own are now
placed beside that pin before global placement and held there
(``flow/pin_registers.tcl``, 172 at the slice and 278 at the top). Run s06
closed setup with +0.328 ns, and s07 was the first ``SIGNOFF PASS`` of the
slice.

3 Top
=====

The top's first routed runs (t03, t04) met timing only after the ring port
budgets were corrected, and showed a profile SRAM data-input slew of 0.75 ns
against 0.595 ns and a ``ring_clk`` pin slew of 207 ps against 150 ps. Both
came from nets that detour round the routing blockages over the profile
SRAMs, which the placer does not see.

The pin-register placement of the slice cured the input slew. Builder clock
nets with sinks across a profile SRAM from their driver, or beyond 300 um
when slow, get a buffer for those sinks (``split_slow_clock_nets`` in
``flow/clock.tcl``), which brought the clock slew to 66 ps. Opening
TopMetal1 over the profile SRAMs was tried first and stopped detailed
routing at 351 violations, so the blockage stays.

Sign-off then found one setup miss of 0.0125 ns that the flow's extraction
read about 0.45 ns better (t06). The scripted ECO stage on the routed top
(``flow/aggregator/eco.tcl``, stage ``6_3_1_eco``) raises slow-slewing drivers
on paths within 0.7 ns, and t07 was the first ``SIGNOFF PASS`` of the top.

4 Load-less scan buffers
========================

Timing-driven placement buffered the top's ``scan_in`` nets towards
``u_slice0``, and scan stitching then moved the slice pins onto the chains,
which left four buffers driving nothing in t07. Flat timing and the clock
report refused them, because a net without a load has no wire to annotate.
Scan stitching now removes every such cell, and then any cell that only fed
one, and the stages after it stop on any that remain. The relaid top needed
hold repair on ten scan shift endpoints, which the ECO stage now gives by a
delay cell in front of each pin within 0.04 ns at the fast corner (t08).

5 Hand-off corrections
======================

Read as a chip team would, three views of release 1.0 needed correcting. The
Liberty models carried no on-chip variation and read the port requirements
up to 0.254 ns better than flat timing. They are now fitted to flat timing,
arc by arc, and checked against it. The slice abstract carried no antenna
figures, so the top put a diode beside every slice pin, and no check judged
those nets. The abstracts now carry them, every SRAM and slice input is
judged with the metal that the router cannot see, and the kit's antenna
rules in the strict reading pass on the merged top. The two SRAM layouts
shared 72 cell names, so the bank SRAMs were drawn from the profile SRAM's
cells. Each macro is now copied from its own layout under the block's
prefix (s10, t10, release 1.0.1).

6 Power and area recovery
=========================

Release 1.1 keeps the function, latency, outline and pins of release 1.0.1
and cuts the power. A table of the workload power by register group, from
the sign-off's per-instance power and the clock tree, showed the clock
network and the flops taking 86% of it, most in register groups that hold
for seven cycles of eight. Every such group now loads through a clock gate
whose enable is the group's exact load condition (plan, sections 5.4 and
10). The trees use ``sg13g2_buf_8`` in place of ``sg13g2_buf_16``, both SDCs
set a clock-path transition limit of 0.23 ns at the slow corner, each tie
cell drives up to eight tied pins within a 40 um square, and the top splits
only wires over 600 um (plan, sections 6.3, 7.1 and 7.2).

The first layouts (s13, t13) met the power target but not the flat skew:
the tree had been balanced on the placement estimate, which read the top's
deepest gated branch 0.35 ns early and the scaler's lanes 0.6 ns late
against the routes. The tree is now balanced a second time on the global
routes. A trial without the electrical repair margins at placement (s14)
left a bank input over its slew limit; so did the next layout with them
(s15), and the cause was a slice net that every estimate before routing
read low, so placement now buffers each macro input that its estimate reads
over 0.40 ns. The top's ECO stage grew in three steps (t16): it puts the
hold delay cell of an output port in front of its port buffer, raises or
parts at their driver the clock nets that the routed top shows slow, and
runs up to three rounds, since its clock edits move the registers behind
them.

Runs s17 and t17 signed off both levels at 58.30 mW of workload power,
27% below release 1.0, with 88,090 cells as placed against 105,018. Five of
the top's clock pins stay over the new clock-path limit of 0.23 ns at the
slow corner, up to 0.307 ns, and the trees miss their part budgets while
the flat skew meets its target (release 1.1, runs s18 and t18).

The first cut of release 1.1 failed one project check, the top's clock-path
slew. Every pin over the limit was a wire that had to go round a profile
SRAM, from a tree that the builder had drawn across it; neither a stronger
driver nor a part at the driver shortens such a wire. A repeater beyond the
SRAM's nearer end, for each such wire with a way round of over 700 um,
brought the worst pin to 0.188 ns (t19), with two buffers at the
``ring_clk`` port for the wire from the port to the ring tree's root. That
run missed flat hold at five ring ports by up to 0.009 ns, since the ring
clock's tree had never been balanced by arrival, and the strict antenna
reading at one gate driven by a slice (201.4 against 200). With the ring
tree balanced and a diode beside each top gate that a slice drives past
the limit less the margin, runs s20 and t20 passed every check, with the
flat skew at 0.598 ns and the flat insertion at 4.780 ns.

Release 1.2 adds one register bit, ``OUT_SATURATED``, as an ECO on the
routed top of release 1.1, whose RTL, bench and model stay as they are. The
cones of the changed registers are copied from the patched netlist into the
routed top with every start cell locked, the new flops take their clocks
from the tree nets that their RTL clocks give, and only the nets whose pins
change are routed again. The first run (e01) left a millimetre-long patch
net behind a small gate, over its slew limit, so the timing round now
buffers such nets, and mends hold in up to three rounds. The release build
then showed that make does not rebuild release 1.1's top exactly: the
mirroring at the end of its clock tree stage gives one of two results on
the same inputs, and the rebuilt top reads +0.529 ns of setup (run t24)
where release 1.1 read +0.309 ns. The ECO on it signed off at +0.507 ns
(runs e03 and e04). The fall of the top's setup margin in release 1.1 was
traced to the clock balance's later target after the SRAM repeaters and
to another split of one long wire.

Release 1.3 builds release 1.2's function from its own RTL, with spare cells
at both levels and fixed thread counts. The first builds with spares showed
five faults, each mended before the release build: a bank data input 0.001
ns short of hold (s26), a spare tie net that extracted open (t25), a profile
SRAM hung on a clock gate's input net and 0.87 ns early (t25), a global
router stop on a net across a profile SRAM (t26), and one net each over the
capacitance and slew limits in sign-off (t27, t28). Pairs of builds side by
side showed the mirroring at the end of the top's clock tree stage varying
on one thread, which was removed, and the top's global route stage numbering
its new diodes' access patterns in either order. The first release build
(runs s31, t29, s32 and t30, commit 8d33682) signed off but left that one
database unequal. A full pin access pass at the end of the stage made every
result of two builds equal without changing the layout, and the release was
built and signed off again on commit 5334189 (runs s33, t31, s34 and t32).
The record is ``runs/release-1.3.rst``.

Release 1.4 adds ``PORT_SATURATED[3:0]`` as a metal-only ECO on the routed
top of release 1.3, wired from the top's spare cells with no cell added,
removed, resized or moved. Held as special wiring in a scratch session, no
start net moved unless the patch changed its pins or it blocked a used
spare's pin. Routed with Metal4 open, four long nets to the hub group broke
the antenna ratio, so the patch routes on Metal2 and Metal3 alone. The
development runs then showed Metal5 changing where start nets were routed
again whole (e05), the spare reach lost when the patch took every flop of a
group (e05, e06), and the status-write decode slewing 3.7 ns on its long new
branch (e06). Every group now keeps a flop and a spare buffer drives the
decode east. The release was built and signed off on commit 363d2ed (runs
s37, e10, s38 and e11), and the record is ``runs/release-1.4.rst``.

Release 1.5 builds both levels again from ``rtl/``, which now holds
``PORT_SATURATED[3:0]`` and the ring nodes' refusal of core accesses from
the assertion of the core reset. The first build (runs s40 and t33, commit
1710308) met timing at both levels with the top's setup at +0.720 ns, but
the slice's sign-off failed on an unread-input allowance that the repair
had made stale, and the strict antenna check found one scan input of the
top at a ratio of 201.3 where the router read 198.84. The top gained the
stage ``6_3_2_antennas``, which puts diodes beside every gate within 3% of
the limit by the router's reading, and the release was signed off on
commit e543b88 (runs s41, t34, s42 and t35). The record is
``runs/release-1.5.rst``.
