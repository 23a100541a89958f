First placements of the slice
=============================

``make place-topaz_slice`` was run four times while the slice RTL was landing,
each with ``constraints/topaz_slice/func.sdc`` and 8 threads, from synthesis
through detailed placement and the two checks, then ``make report-topaz_slice``
for the worst paths and a trial global route. Timing is at the slow corner with
ideal clocks and placement parasitics.

=========================== ============== ============== ================ ================
run                         A              B              C                D
=========================== ============== ============== ================ ================
RTL                         first landing  later back end FUSE_ENTRIES = 8 front-end update
FUSE_ENTRIES                16             16             8                8
synthesized cells           33,731         34,779         28,938           29,056
flops                       7,252          7,351          6,571            6,603
core (um)                   88.07 x 138.51 89.21 x 140.13 83.21 x 130.68   83.16 x 130.68
utilization, start / placed 52.0 / 53.7%   52.0 / 53.5%   52.1 / 53.4%     52.1 / 53.2%
placed cells                34,948         not measured   29,804           29,573
SLVT share                  11.9%          not measured   11.0%            10.1%
setup WNS / TNS (ps)        -29.0 / -494   -14.0 / -40    -18.0 / -92      +35.4 / 0
hold WNS, fast (ps)         -9.8           not measured   -9.5             -9.8
trial route overflow        0 (usage 31%)  not measured   0 (usage 28%)    0 (usage 27%)
spares                      882 (2.52%)    938 (2.62%)    840 (2.82%)      784 (2.65%)
scan flops in 4 chains      7,378          7,485          6,691            6,715
wall time                   11.3 min       8.6 min        7.6 min          about 6 min
=========================== ============== ============== ================ ================

Run B started from an empty build directory and is the figure for CI: 8 min 39 s
from RTL through both checks. Run A's time is the sum of its stage times, and D
was placed on the way to the clock tree trial (``slice_cts_trial.rst``), its
checks and report run afterwards. All four passed both checks. Run D is the
slice as it now stands.

Floorplan
---------

The floorplan script sizes the core from the netlist with SDFH flops counted
(run D: 4,713 um2 of cells and 936 um2 of SRAMs at 52%). The outline is 19% over
the plan's 70 by 110 um in area because the slice has 29,056 cells against
24,000 (``fuse_entries.rst``).

* SRAMs of banks 0 and 1 stand on the west core edge (MY), banks 2 and 3 on the
  east edge (R0), both columns at mid height, so that all pins face the logic.
* 218 pins on the north edge (``in_``, ``in_credit``, ``cpl_count``, ``rb_``,
  ``clk``, ``rst_n``), 545 on the south edge (``bk_``), 10 scan and test pins on
  the west edge above the SRAM column.
* M5 straps at 2.976 um cross the SRAMs' M4 rails, and ``check_power_grid``
  passes on VDD and VSS.

The picture (``topaz_slice_placed.png``, run D) shows the registers of each
block in colour: input buffer (green, north-west), fuse buffer (yellow, middle),
eviction (cyan), queues (pink, in front of the SRAMs), in-flight table (dark
green, east and south), ALU (purple, south-east), arbiter (red, small), spares
(blue). The trial route of run C used M2 39%, M3 44%, M4 17% and M5 6%.

Worst paths
-----------

In runs C and D the worst setup paths all start at ``bk_rd_valid_q`` and end in
the ALU's forwarding register ``u_alu.forward``. In C the twelve worst were
between -18.0 and -1.2 ps; in D the same paths have +35.4 ps and more. Run C::

   Startpoint: bk_rd_valid_q$_SDFF_PN0_
   Endpoint:   u_alu.forward[14]$_DFF_P_

   clock to QN                                      90 ps
   read-valid and chained decode (OR3, OR2, XOR2)   166 ps   at 256
   buffer, 18 loads                                 70 ps    at 325
   select logic (OA211, AO21 x3, OAI21)             216 ps   at 541
   select buffer, 84 loads                          78 ps    at 619
   word and op select (AND3, AOI221, AND2, buffer)  258 ps   at 877
   result mux (OA21, AO21, OA21)                    88 ps    at 965
   setup 23 ps, uncertainty 30 ps                            slack -18.0 ps

The forwarding loop is one cycle by the specification, so the loop itself cannot
take a stage. The decode ahead of the 84-load select takes 530 ps of the 965;
whatever part of it does not depend on this cycle's ``bk_rd_valid`` can be
registered a cycle earlier, and the select duplicated for its loads.

Run A's worst paths went from the input buffer's read pointer (108 loads) through
the 16-entry read mux and the address compare into the fuse buffer's hit
registers (-29.0 ps, 22 levels). At 8 fuse entries that path no longer leads.

The fast-corner hold misses at placement are the SRAM write ports, which need
50 ps, and the scan inputs. Both are left to hold repair after the tree.

Not run
-------

No clock tree, routing or sign-off run was made on these databases.
