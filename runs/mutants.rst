==============================
Egret-RMAP mutation record
==============================

1 Slice
=======

The slice's mutation check (``signoff run signoff/rmap_slice.toml --only
mutants -j 4``) passes. Table 1 gives the figures of the last run, made
after the hit-buffer case was added to the ecc run.

Table 1. Slice mutants.

======= ====== ====== ===== =====
Draw    Drawn  Caught Score Bar
======= ====== ====== ===== =====
all     30     27     90%   85%
control 20     17     85%   70%
======= ====== ====== ===== =====

One more mutant of the first draw was proved to change no output and was
replaced. Six survive. Each was traced to its effect at the ports, and a
directed case was added to the ecc run for the first (the hit buffer wrapping
while a recovery's FLUSH takes a place that was reserved once). None of the
six is caught. Table 2 gives the reason found for each. The reasons for 14,
99 and 104 rest on reading the RTL and on a probe run of the testbench, not
on a proof, and the check's own proof did not settle them within its time
limit.

Table 2. Slice survivors.

=== ============================================ ===========================================================
No. Mutant                                       Why no port traffic shows it
=== ============================================ ===========================================================
8   clock inverted at the gate of hit-buffer     Place 8 would have to be written and read in one cycle, which
    place 8                                      needs nine entries with a double push and a pop. The
                                                 reservations rule that out.
14  flush_pushed stuck at 1 in the recovery's    After an index error the FLUSH is carried in the cycle the
    done term                                    recovery starts, and after a record error a pending FLUSH
                                                 keeps the pipeline from looking empty.
29  check-bit error detection of the record      Only a single error in a check bit gives a syndrome of
    decoder                                      weight one, and error injection flips data bits 0 and 1.
99  pipeline-empty term without P2 and P3        Commands behind the FLUSH leave P2 and P3 before the FLUSH
                                                 can pass the hit buffer, the table and the walker.
104 input-buffer head reloaded on every pop      The head differs only while it is invalid, and then only the
                                                 slice's own FLUSH command reads it, whose fields are constant.
109 walker position never incremented            The count matters only for a chain whose 512th record is not
                                                 the last, which 512 records and the injection modes cannot
                                                 build.
=== ============================================ ===========================================================

Survivor 29 shows a limit of the error injection of the specification's
section 11.3: errors in check bits are not exercised at all. Survivor 109
shows that the chain-error path is not exercised either.

2 Top
=====

The top's first mutation run stopped before any mutant was drawn. With no
mutant on, the run test=resets failed on the RTL as Yosys reads it and passed
on the RTL itself. The cause was a race in the testbench: its driver changed
reg_req with a non-blocking assignment at the clk_reg edge at which the
design and the monitor sampled it, and the two builds ordered that
differently. The testbench now samples 100 ps before each rising edge and
drives 100 ps after it in both clock domains, and it checks the register
port's reset window exactly as the specification's section 12.2 gives it.
Every run then gave the same verdict at the same times on both views.

The second run caught 24 of 30 in the first draw, against 26 needed. Directed
cases were added for the survivors that port traffic can show: reads of
unlisted addresses one bit away from a register, a slice filled past 512
records, 80 requests with no completion taken (exactly 72 accepted), an owner
that takes nothing until its patch queue and SRAM are full, the bound of
invalidate_cycles, and an uncorrectable entry met through a clean neighbour.
Table 3 gives the last run.

Table 3. Top mutants.

======= ====== ============== ===== =====
Draw    Drawn  Caught or hung Score Bar
======= ====== ============== ===== =====
all     30     29             97%   85%
control 20     17             85%   70%
======= ====== ============== ===== =====

With the owner cases of the flush runs (run log, section 2.26), the top's
random traffic changed, and mutant 2 (bit 2 of the WALK's set in
u_slice2's admission stage inverted, so that the WALK visits every set in
another order) survived. The walk run now ends with a case that gives each
slice an entry in set 4 and then one in set 0 and checks that owner 0
receives set 0's record first (interface specification, section 8.2). It
fails on that mutant in every slice and passes on the RTL, and the next
run of the draw caught mutant 2 again, with the figures of Table 3.

Two further mutants were proved to change no output. The survivors of the
last run and of the earlier ones are listed in Table 4 with the reason no
port traffic was found to show them.

Table 4. Top survivors.

=== ============================================ ===========================================================
No. Mutant                                       Reason
=== ============================================ ===========================================================
27  syndrome bit of the record decoder in a      It matters only for an error in one data bit that error
    slice                                        injection cannot flip.
95  patch queue read and write arbitration       Record order is unchanged, and only the drain timing moves,
102                                              which still meets the stated rate.
97  register port capture while the core's       With the stated clocks and reset length that acknowledge is
    acknowledge is still high                    always low again before a new request is taken.
=== ============================================ ===========================================================

Coverage of the top's benches, measured but not yet required, is 100% of
lines and 98.99% of branches in the run of section 2.26 of the run log.
The branches left are the saturation arms of the 32-bit counters.
