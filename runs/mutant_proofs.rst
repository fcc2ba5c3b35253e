Port proofs of the two mutant survivors
=======================================

Release 1.2's mutant draw left two survivors that change ``rsp_data`` only
while ``rsp_valid`` is low (specification, "Verification"). ``make
mutant-proofs`` proves each mutant equal to the RTL at the ports with
``rsp_data`` masked by ``rsp_valid``, by induction over one cycle on a miter
in which the mutant shares every register but those that may differ. The
newest-copy mutant closed that way on its first run. The chip-enable mutant
did not, and this record holds its runs.

Runs
----

All runs are on the main line's RTL with the walk-stall change folded in,
and on the same miter (20,053 registers, 2,573 inputs, about 280,000 AND
nodes).

================================= ========================== ================================
Run                               Step                       Result
================================= ========================== ================================
Induction, limit 3,600 s          one problem                no answer, reset state passed
Induction, limit 7,200 s          one problem                no answer, no difference in 40
                                                             cycles of the two whole copies
Property-directed search          whole miter                undecided after 4,200 s
Split step, working tree          130 checks of 20 outputs,  all unsatisfiable, 1,108 s on 8
                                  8 processes                processes, 6,402 s in all
Split step, clean clone of        the same                   all unsatisfiable, 983 s on 8
8a5d97d                                                      processes, 5,732 s in all
Own checks at a1e3e1a             the same                   all unsatisfiable, 709 s on 8
                                                             processes
Split step without the lemmas     129 checks                 every check satisfiable, exit 2
================================= ========================== ================================

The split step writes one combinational check for each group of 20
outputs of the miter (``scripts/induction_step.py``). Each check unrolls two
cycles from a free state, assumes every output low in the first cycle and
asks for one output of its group high in the second. A state that breaks
the step as a whole raises some output of some group, so the 130 checks
together ask the same question as the single problem. 5,937 of the 8,537
outputs are tied low by the hashing of the second cycle and need no check.
On the clean clone the checks took 18 s at the least, 29 s in the median
and 449 s at the most (the group from the cursor lane's to the lookup
lane's copy register). ``make mutant-proofs mutant-proofs-bad THREADS=8``
took 30 min there, the newest-copy proof 400 s of it.

Checks
------

- The two-cycle unrolling of the script was compared with the prover's own
  unrolling of the same miter, with the first cycle's registers as inputs.
  The two networks were equal after structural hashing (554,166 AND nodes,
  25,199 inputs, 37,127 outputs). This was run once by hand and is not a
  make target.
- Without the lemmas (``MUTANT_PROOF_LEMMAS=no``) every check of the step is
  satisfiable and the bounded search finds no difference in 40 cycles, so
  the proof ends with no answer. ``make mutant-proofs-bad`` runs that case
  and the rsp_valid mutant, whose difference is found in cycle 1.
- The newest-copy mutant keeps the step as one problem (251 to 438 s). Its
  split step gives 283 checks, and the 11 that finished before the run was
  stopped took 650 to 820 s each, so splitting does not pay there.

Lines from the report of the clean clone's run:

.. code-block:: text

   induction_step: 8537 outputs, 5937 low by construction, 2600 checked in 130 groups
   mutant_proof: the step holds for 130 of 130 groups and fails for 0
   mutant_proof: chip_enable_stuck, 983 s in the prover on 8 processes
   mutant_proof: PASS, the ports agree in every cycle, rsp_data wherever rsp_valid is high

The equivalence checker was tried once on the newest-copy mutant, with
``rsp_data`` of the original set unknown while ``rsp_valid`` is low and
such unknowns taken as don't-care, against the synthesized mutant with
free registers after the reset. It ended with no answer after 1,445 s, no
relation between the registers found (``tools/README.rst``). The
chip-enable mutant changes a macro's chip enable pin itself, and that
checker compares macros at their pins, so it was not run on that mutant.

Both survivors are therefore proved to change no port where the interface
defines it. The proofs rest on two abstractions of the miter: each macro's
read word is a free input shared by both copies wherever both read, and
both copies start from the same reset state.
