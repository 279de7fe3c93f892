.. ======================================================================
.. r10_chip_signoff.rst: chip with sized track ports and shift-mode hold
.. ======================================================================

=========================================
R10 Chip sign-off groups after R8's fixes
=========================================

Run R10 took the chip from synthesis to GDS on the track views of run R9,
with the fixes that run R8 called for, and ran every sign-off group but
drc and the function checks (bench, coverage and mutants ran on the same
RTL in their own run and passed but mutants).

Fixes since R8.

* The track's outputs are sized for 0.35 pF (run R9). The setup miss from
  ``u_track1/buf_rdata`` to ``pd_mover`` was gone.
* cts_shift.tcl repairs hold under the shift constraints in a session of
  its own. Delay chains after the scan_en and rst_n pads (3 and 6
  ``sg13g2_dlygate4sd3_1``) served every scan enable and reset pin, where
  repair per endpoint had put 2,837 buffers on their branches and could not
  legalize them. Repair then added 130 hold buffers.
* A hard blockage over the 10 um halo between the hop table and the input
  image, whose single row had boxed in its cells (8 global-route overflows).
* Slew and capacitance margins of 40% at global route.

The flow's figures were these.

::

   global route   0 overflow, clk setup +0.54 ns, 16,919 cells
   detailed route 2848 -> ... -> 0 violations, antennas 0
   final          slow setup +0.289 ns, fast hold +0.036 ns (flow extraction)

Sign-off, by group.

==================  ====================================================
Group               R10 result
==================  ====================================================
slack               hold and removal pass in every mode (shift hold had
                    been -1.714 ns). Setup -0.197 ns at the slow corner,
                    11 endpoints, TNS -0.98 ns: ``u_slot_sched.slot[0]``
                    to ``sch_code[9]``, through long scheduler nets
electrical          slew passes (32 misses in R8). Capacitance: 3 pins
                    at the slow corner, worst ``fanout1621/X`` 343.1 fF
                    (at most 300)
clocks              slew 232.2 ps (at most 150) at the host receive reset
                    synchronizer, which the clk_rst region had kept 1.1 mm
                    from its domain
parasitics          8 nets without parasitics: the delay chains' nets
                    carried their cells' names, which the netlist readers
                    reject, and the checks that read the netlist (gatesim,
                    equiv, rtl, structure, crossings, power) stopped
lvs                 pass; the track taken as checked by run R9
routing, antenna,   pass
grid, macros, sdc
==================  ====================================================

Sign-off read 0.49 ns less setup slack than the flow's own extraction.
Its slow corner is extracted at maximum RC, 12% over the nominal
capacitance, with each via cut at the technology LEF's resistance.

What run R11 changes, from these findings:

* the slow corner's wire estimates carry the same 12% of capacitance;
* the host receive reset synchronizer joins the host receive region;
* the delay chains' nets get names of their own;
* an ECO stage repairs the routed chip on parasitics extracted as sign-off
  extracts them, in two rounds.
