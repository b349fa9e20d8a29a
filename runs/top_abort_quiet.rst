The abort word behind a full decoder port, and the quiet time after rst_n
=========================================================================

Two defects of the top's RTL, both found against the interface specification (Modes and resets,
Abort; Slot allocation) and both missed by the bench as it stood.

Abort word
----------

A decoder port that holds a codeword when an abort comes must end it with an abort word after the
words already in its register. The release arbiter pushed that word only in a cycle with the
instances off and space in the port register. A register that ``dec_ready`` held full until the
instances were on again never got the word, and the port stayed locked to the old instance, so
that instance's next codeword followed the held words with no ``dec_last`` between them. The
bench's abort tests raised ``dec_ready`` while the instances were still off, where the word does
come.

The port now owes the word from the abort until it is pushed, whatever the power state, and holds
its takes and its collection pops until then. The reference copy of the arbiter that
``make equivalence`` compares against has the same repair, and the comparison has a third planted
error, the old rule, which it catches (1,936 differing outputs in 100,000 cycles).

Quiet time after rst_n
----------------------

``rst_n`` frees every slot, and a freed id is quiet for ``QUIET`` cycles. The allocator's core
reset cleared every id's quiet count and loaded ``QUIET`` only on a free, which the reset branch
never reaches, so an id freed by ``rst_n`` could be granted as soon as ``RESUME`` was written. The
bench excused the same case: its grant-policy model accepted a grant of an id freed by ``rst_n`` at
any age. The reset now loads ``QUIET`` into every id, so the count runs from the end of the
internal reset, and the model holds those ids to it like any other. The model also keeps each id's
``QUIET`` from its free, as the specification states, which the exemption had hidden.

Tests
-----

Two bench tests run after an existing one in the same run, since the design check allows twelve
runs: ``+test=ack_fault +then=abort_full_port`` (the full port register under an acknowledge loss,
an AXI reset and a power-down time-out) and ``+test=core_reset +then=reset_quiet`` (``QUIET`` of
400, ``rst_n`` for four cycles, then an abort as the control case). Each was built with Verilator
and run against the RTL before and after the repair::

   before: BENCH FAIL cycle 2280 (abort_full_port): decoder port 0 idles in mid-codeword while dec_ready is high
   after:  CAUSE_ACK_LOST: port 0 gave words 4 and 5 of slot 1 after the power-up, then its abort word at cycle 2280
           CAUSE_AXI_RESET: port 0 gave words 4 and 5 of slot 0 after the power-up, then its abort word at cycle 2470
           CAUSE_DOWN_TIMEOUT: port 0 gave words 4 and 5 of slot 0 after the power-up, then its abort word at cycle 2807
           BENCH PASS

   before: BENCH FAIL cycle 1159 (reset_quiet): slot request taken with no grantable slot
   after:  core reset: request taken 401 cycles after the internal reset ended at cycle 1153
           abort: request taken 401 cycles after the slots were freed at cycle 1582
           BENCH PASS

===================================== ================== ==============
Check                                 Before repair      After repair
===================================== ================== ==============
``+then=abort_full_port``             fails, cycle 2280  passes
``+then=reset_quiet``                 fails, cycle 1159  passes
the other twelve tests                pass               pass
``make equivalence``                  (not run)          7 passed
four-state simulation on the RTL      (not run)          20 passed
===================================== ================== ==============

With the bench's old exemption put back in a copy, ``reset_quiet`` still fails on the old RTL, at
its own check (``request taken 6 cycles after the core reset with QUIET 400``). Without the strict
decoder-rate check, a copy of ``abort_full_port`` still fails on the old RTL, at the joined
codeword (``port 0 slot 0 word 0, expected word 6``).

Not seen by any test: the hold of the takes while an abort word is owed. With the pops held and
the abort word winning the push, a copy of the RTL without it changes no output, so it stands
only to keep a take meaning a word that was taken. The same hold on the pops is caught by the
third round of ``abort_full_port`` (``port 0 starts slot 0 at word 1``).

The repaired top has not been laid out in this record.
