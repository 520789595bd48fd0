=====================================================
r09: register-by-register proof of the three levels
=====================================================

The sign-off's ``rtl`` check in run r08 left 132 register next states on every level to random cycles: twelve check bits of ``push_codeword`` and the parity and syndrome bits 0 to 4 of the 20 decoders. The project's equivalence check proves outputs and SRAM pins with registers free, so it did not prove them either. ``make register-proof`` now proves every register's next state on each level's routed netlist, with no layout or sign-off input changed. It ran on the build of commit 7a41657 in the project's folder, whose three final netlists are byte for byte those of run r08's clean clone.

How it works
============

checks/register_proof.py reads the RTL with Yosys (``read_slang``) and the routed netlist with the kit's Liberty at TT for the logic cells, and flattens both. Scan flops, clock gates and SRAMs stay black boxes that the script models itself. The SDFH flop holds the complement of ``SE ? SI : D`` and drives it on QN, and a flop behind an ICG loads where ENA or SE is high. Every register is cut, and its present state is one free input that both designs share by name. Every register must pair, or the check fails. The compare points are the 9,527 (9,537) next states, the 1,206 outputs and the 1,922 SRAM input pins (the 1,948 that the sign-off counts, less the 26 clock pins), with ``scan_en`` held at 0. ABC sweeps the miter (``fraig -C 1000``) and then builds a BDD of each point (``collapse``). A point is proved only where its difference is the constant 0.

Results
=======

::

  PASS register_proof: all 12655 points proved equal to the RTL: 9527 register next states, 1206 outputs and 1922 SRAM input pins, scan_en held at 0, 35 s
  PASS register_proof: all 12655 points proved equal to the RTL: 9527 register next states, 1206 outputs and 1922 SRAM input pins, scan_en held at 0, 35 s
  PASS register_proof: all 12665 points proved equal to the RTL: 9537 register next states, 1206 outputs and 1922 SRAM input pins, scan_en held at 0, 33 s

The lines are ``tsu`` and ``tsu_eco`` against the released RTL, and ``tsu_eco2`` against the patched RTL. The sweep took the ``tsu`` miter from 122,454 AND nodes to 15,860, and the BDDs of what was left came out empty.

The 132 points are hard for a SAT solver, not different. In the netlist, syndrome bits 0 to 4 and the parity are built from the 32 pairs ``codeword[p] ^ codeword[p+32]``, while the RTL's ``^(codeword & check_mask(j))`` pairs neighbouring positions. The two XOR trees share no internal node, so a solver must refute a 32-input (parity 64-input) XOR in one piece. Syndrome bit 5 pairs the same way in both, and the sign-off proved it. The encoder's check bits in ``push_codeword`` are regrouped the same way. A BDD of an XOR tree is small in any order, so ``collapse`` settles them at once.

Bad case
========

``make register-proof-bad`` swaps the A3 and B2 inputs of one AO32 cell in a copy of the frozen netlist (``_33782_``, which forms ``s5_codeword[29] ^ s5_codeword[61]`` in decoder 0 of pipe 0's hot table 0). The check must fail on that decoder's syndrome, and it does::

  FAIL register_proof: 5 of 12655 points differ or are not proved (u_p0_result.g_result[0].g_half[0].u_decoder.parity, u_p0_result.g_result[0].g_half[0].u_decoder.syndrome[0], u_p0_result.g_result[0].g_half[0].u_decoder.syndrome[2], u_p0_result.g_result[0].g_half[0].u_decoder.syndrome[3], u_p0_result.g_result[0].g_half[0].u_decoder.syndrome[4]); ...

Position 29 is 11101 in binary, so exactly the parity and syndrome bits 0, 2, 3 and 4 hold that term. This is the kind of fault on which the project's equivalence check gave no answer. Before it was made a make target, a probe of the same method also caught two register names swapped and ``scan_en`` tied to 1.

CI runs both targets. From a clean clone of commit f5f2599 with an empty HOME, ``.ci/run`` passed in 831 s with a sign-off run beside it.

Not covered
===========

The proof holds ``scan_en`` at 0, so scan mode rests on the scan shift simulation. Clock and reset pairing of each register is the sign-off ``rtl`` check's, which proves all of them. The logic cells' functions come from the Liberty at TT, which states the same functions at every corner.
