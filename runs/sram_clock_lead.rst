SRAM clock lead in the partition
================================

The clock tree stage takes the five SRAM clock pins off ``clk``, builds the
register tree (at most 8 sinks a buffer, 0.15 ns skew bound) and then gives each
SRAM pin a buffer of its own, fed from the tap whose arrival gives a lead of 0.75 ns
on the registers' mean arrival at the slow corner.

The first tree reached the registers at 1.11 ns, so the SRAMs had to be clocked at
0.36 ns. The earliest tap, the root buffer's output, arrives at 0.21 ns, and a
buffer at the SRAM pin with 550 um of wire to it added about 0.40 ns:

::

   SRAM clock g_bank[0]...u_macro/A_CLK: sg13g2_buf_8, lead 0.596 ns
   SRAM clock u_hit_store...u_macro/A_CLK: sg13g2_buf_8, lead 0.670 ns

Hanging the buffers straight on the clock port was worse, because five large buffer
inputs on the port's net slowed the whole tree by 0.12 ns. The stage now inserts
one buffer between the root and the register tree when the root's net leaves an
SRAM short, which delays every register by the same 0.1 ns, and sizes it for the
SRAMs on the root. Each SRAM buffer may also stand beside its tap instead of at the
pin, which slows the long wire by its drive, and a pin may take two buffers in a
row. Leads more than 0.025 ns off the aim are hung again after the repairs.

Two faults of measurement came out on the way. Placement estimates without the
extraction rules put the registers at 1.37 ns, 0.2 ns later than extraction, so
leads tuned on them fell to 0.55 to 0.65 ns after routing. The flow now loads the
rules in every stage. The final report first extracted without handing the result
to the timer, which read 0.85 ns with no wire load at all.

=============================  ===========  =============  =============
run                            register     SRAM leads     register skew
                               mean, ns     ns             ns
=============================  ===========  =============  =============
first tree, root tap           1.11         0.55 to 0.69
delay stage, estimates         1.37         0.67 to 0.86   0.12
extraction rules, after route  1.30         0.72 to 0.77   0.14
=============================  ===========  =============  =============

The last row is the routed partition with parasitics extracted by the layout tool
at the slow corner. The fast corner's leads are not held to the window, and the
hold of the SRAM inputs at the fast corner is left to sign-off. The search takes
most of the stage's 113 s.

At the top the same stage hangs the six SRAMs on taps deep in the tree (the
registers are reached at about 1.9 ns). There the lead grew by up to 0.05 ns from
the clock tree stage to the routed layout, so the top aims at 0.73 ns. A buffer
beside its tap can drive a long wire too slowly for the SRAM's clock pin (0.937 ns
against 0.595 ns at the reorder SRAM), so sizes that leave the pin above 0.45 ns
are refused. The routed top then has leads of 0.714 to 0.769 ns.
