Mutant run and its survivors
============================

``signoff run signoff/topaz_auc.toml --only design,bench,coverage,mutants -j 4``
was run on the RTL and bench of commit ``18aba72`` (the front end as committed
in ``6e5e3f5``). The bench caught 27 of 30 mutants drawn over all modules and
18 of 20 in control logic, so both bars pass. Coverage was 100% of lines and
branches.

Before this run, six mutants of an earlier draw had survived. Better tests
caught two of them: the AXI monitor now checks that ``axil_bresp`` and
``axil_rresp`` read OKAY after a register reset until the first response, and
the ``registers`` run bounds the gap between a bank's requests with
``MAX_AGE`` at 4 under a busy hot-word stream (22 cycles measured, bound 28).
The ``core_reset`` run also checks each slice's first grant after a reset.

Five mutants survive and stay listed:

======= ========================================================== =================================================
number  mutant                                                     why it survives
======= ========================================================== =================================================
2       ``u_evict.expired[7]`` stuck at 1 in one slice             entry 7 is treated as aged, so it may leave early;
                                                                   no run checks the exact eviction cycle
13      one bit of the round-robin rank compare in slice 0         the first-grant check catches the reset-value
                                                                   form, not this one; not reproduced by hand
29      ``op_q[15]`` stuck at 0 in the fuse compare of slice 0      entry 7's op is read as ``add``/``none`` in the
                                                                   fuse decision; no run reached entry 7 with a
                                                                   same-word update of another op
93      bit 26 of the RMWS counter stuck at 0                      needs 2^26 RMWs; a counter cannot be preset
94      the bridge's wait flag never set                           the bridge sends ``rb_valid`` three times per
                                                                   access, with the same responses at the ports
======= ========================================================== =================================================

Mutant 29 points at a gap in the bench: a directed case that fills all eight
fuse entries with one word under alternating ops, then sends each op again,
would reach it. It is the next bench change. Mutant 2 needs an exact first
eviction cycle, which the plan does not give.
