r06: SRAM clock buffers, frozen outline, sign-off pass
======================================================

Runs r03 and r05 missed the clock slew limit at the typical corner on the
leaves that carried an SRAM clock pin. Both hung the pin directly on a
register leaf: r03 on a leaf of the bank's own registers, r05 on the nearest
ungated leaf. The syndrome banks' pins then lay 39 to 71 um from any such
leaf, and the SRAM clock pin takes 25 fF, about twice a whole leaf's load.

.. code-block:: text

   r03  FAIL  clocks       slew/func/TT: 81.304 ps (at most 60); 37 of 10651 pins over
   r05  fail slew/func/TT: 79.883 ps (at most 60), g_syndrome[2].u_bank.read_q$_SDFF_PP0_/CLK;
        113 of 10651 pins over

The third attempt gives each SRAM a clock buffer of its own beside its pin
(commit d3f6127). Its first form twinned the nearest ungated leaf buffer and
hung on that buffer's input net. Sign-off's clock slew then passed at
26.6 ps, but the project's clock check, which includes the SRAM clock pins,
failed:

.. code-block:: text

   corner slow: 10616 sinks (16 macro), insertion 227.2 to 285.9 ps, mean 237.8, skew 58.7 ps
   macro g_syndrome\[1\].u_bank.u_ram/clk           285.9 ps
   FAIL skew 58.7 ps is over 50 ps

Five syndrome banks shared one level-4 net, and its five new loads and 58 um
of wire made it late. The twin buffer was also too weak for the SRAM pin
(86 ps through a BUFx4). The final form hangs the SRAM buffers near one leaf
buffer on a root buffer of their own, which twins that net's driver and is
fed from the level above, and sizes root and SRAM buffers so that each SRAM
pin's arrival comes nearest the mean register arrival. The routed clock
check then passed with the SRAM pins inside the registers' range.

The outline was then written as die and core coordinates (commit edb9c4f).
The flow rebuilt the same layout from them, and the whole sign-off ran on
it with ``--record`` in 12 minutes.

=============================  ==================  =====================
Figure                         r05                 r06
=============================  ==================  =====================
Clock slew, typical corner     79.9 ps, 113 pins   26.4 ps
Register clock skew            44 ps               30.7 ps
SRAM clock pins, slow corner   not measured        236.1 to 250.1 ps
Skew with SRAM pins, slow      not measured        29.3 ps
Setup, slow corner             +104.9 ps           +58.5 ps
Hold, fast corner              +7.4 ps             +7.6 ps
Power, typical corner          73.4 mW             73.5 mW
Sign-off                       clocks fail         pass
=============================  ==================  =====================

.. code-block:: text

   SIGNOFF PASS wfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack fell by 46 ps. The worst path is now inside an engine's matcher
(``lane_far[4]`` to ``nearest_partner[1]``), and the SRAM read paths moved
with the new SRAM clock arrivals. Hold stays thin at +7.6 ps, on
``scan_in[16]`` into the first flop of chain 16. The routed checks, the scan
shift on the routed netlist and their self-tests passed on this layout (see
the project's checks in the documents). The excerpt of the sign-off output
is in ``r06_signoff.txt``.
