proofs-01: equivalence proofs of survivors 25, 98 and 103
=========================================================

Three survivors of the command's mutants have arguments but no catching test
(``doc/verification.rst``). Each was applied by hand to a copy of the RTL
(``tests/cases/mutant_25.patch``, ``mutant_98.patch``, ``mutant_103.patch``)
and compared with the unmutated RTL by the equivalence checker from a reset
held for 4 clock ticks, on the unit that holds the mutant (``make
prove-mutants``, the script in ``tools/prove_mutant.sh``). The check must show
a difference on a reset mutant of ``request`` in ``feq_cdc``, which it did
within a second (``make check-prove-mutant-bad``).

========== ==================== ======== ==========================================
Survivor   Unit                 Budget   Result
========== ==================== ======== ==========================================
25         ``feq_adapt``        1,200 s  no answer, budget used up at 905 s
98         ``feq_cdc``          600 s    no answer after 86 s
98         ``feq_cdc``, unset   700 s    no answer
           registers chosen
           after reset
98         ``feq``              1,200 s  no answer, budget used up at 1,041 s
103        ``feq_fft_observed`` 900 s    no answer, budget used up at 880 s
103        ``feq_fft``          900 s    refuted at a disabled macro's address
========== ==================== ======== ==========================================

In every undecided case the checker found no relation between the registers
of the two designs. The mutated register differs from its partner after reset
and agrees again only later (98: ``acknowledge`` equals ``est_closed`` until
both fall; 103: ``cycle`` holds 16 in place of 0 until the next start), and
for 25 the clip is out of reach only through a bound on the 40-bit sum, which
no pairing of registers expresses. On ``feq_fft`` alone, 103 is refuted 8
cycles after reset at ``ram0_addr[2]`` while ``ram0_ce`` and ``ram0_we`` are
low, which no port of ``feq`` shows. ``feq_fft_observed`` shows each address
and write data only with its enable, as the macros read them, and on it the
check found no answer. The verdict lines are in the log excerpts of
``tools/README.rst``.

The three survivors keep their arguments. ``make prove-mutants`` fails while
any of them stays undecided. It is not part of ``make ci`` or ``make
signoff``, since the three runs take up to an hour.
