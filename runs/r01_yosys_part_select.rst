..
   =====================================================================
   r01_yosys_part_select.rst  RTL as Yosys reads it failed the bench
   =====================================================================

#################################################
Run 01: RTL as Yosys reads it fails the workload
#################################################

The first mutation run (``signoff run --only mutants``) stopped before any
mutant, because the unmutated RTL as Yosys reads it did not pass the
workload run, although the RTL itself passed all ten runs in Verilator.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 59 s
   error run: with no mutant on, run test=workload of zaurak_ics_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR MISMATCH core
   cycle 1067 tx_i expected d9eed9eed9eed9ee seen f690f690f690f690

Diagnosis
=========

Each module was read through Yosys alone and put back among the plain RTL.
Only ``control_registers`` reproduced the mismatch. A probe on its outputs
showed that the DONOR write to address 0x0A (element 1, real part, data
0x4F90) left 0x0000 in the register. The write used a part-select with a
variable base, ``donor_i[16*element +: 16] <= core_wdata``. Yosys's reading
of it forms the write mask with a shift by the negated base in a 6-bit
signed amount, which cannot hold the offsets of every element, so the
netlist writes the wrong lanes of the word. Synthesis reads the RTL the same
way, so the netlist would have carried the fault.

Fix
===

The four DONOR and STEER words are written in a loop with a constant base
and an element compare, which Yosys reads correctly. Reads with a variable
base were left as they are, since the whole design as Yosys reads it now
passes every run.

================================== =============== ===============
Check                              Before          After
================================== =============== ===============
bench, RTL (10 runs)               pass            pass
workload, RTL as Yosys reads it    fail (1067)     pass
mutants                            not run         pass, 7 survivors
================================== =============== ===============
