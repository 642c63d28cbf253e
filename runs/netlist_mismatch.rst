Netlist against RTL: the peepopt fault
=======================================

The release run (runs/release.rst, commit 126ecb9) failed gate-level
simulation on the synthesized and on the final netlist alike, and sign-off's
``rtl`` item listed 7,238 of 15,316 registers whose next state differed from
the RTL. Since the final netlist was proved equal to the synthesized one, the
fault lay in synthesis or in how the RTL was read there.

Symptom
-------

Every packet of MCS 4 to 7 ended with status 0011 and wrong words, and every
packet of MCS 0 to 3 passed. The SIG field and lengths were right. From the
release run's gate-level log of the ``rates`` case (synthesized netlist)::

    ERROR 846508.320 ns: word b83f02fe channel 9 last 0 status 0011 at byte 4 of packet 5
      (channel 9, MCS 6, 98 bytes, last sample 14992, outcome 0), expected d4953b7e
    run rates: 178 words, 17 packets complete, 0 abort and 0 overrun words, 133 errors

Only the higher rates need the decoder's metrics to be right in detail, so
the fault looked like an arithmetic one in the demodulator or decoder.

Bisection by unit
-----------------

Each unit was synthesized alone with flow/synth.tcl and simulated beside its
RTL in Verilator on random inputs, comparing every output each cycle (the
method that scripts/unit_cosim.py now keeps). Every unit matched except the
decoder, and inside it the add-compare-select array::

    acs_array: MISMATCH cycle 14 decision rtl 0675bc0f0c7ffc5a gates 0175bc0f0c7ffd5a
    acs_array: MISMATCH cycle 15 metric_words rtl 05a740...75f3e8f6 gates 05a740...75f31003
    unit_cosim: acs_array: 20000 cycles, 31895 mismatches

The demodulator differed only in est_write_data while est_enable was low.
That word is formed from LTF_POSITIVE[ltf_used] with an index past the
table's 26 bits, which the RTL leaves unknown, and it is never written then.

The steps of Yosys's ``synth`` were then run one at a time on acs_array, each
result simulated the same way. The netlist was right after ``wreduce`` and
wrong after ``peepopt``, and right at the end when only ``peepopt`` was left
out. Its log names the rule::

    shiftadd pattern in acs_array: shift=$2210, add/sub=$2185, offset: -128

Cause
-----

The array selects each unit's predecessor metric as
``metrics[8*predecessor_even +: 8]``, where the state number is the truncated
sum ``6'((group << UNIT_BITS) + u)``. Yosys 0.69's peepopt rule shiftadd moves
the constant out of that sum into the shifter and ignores the truncation, so
some units read another state's metric. tests/cases/synthesis/shiftadd_select.sv
holds the construct alone. Yosys's SAT proof of it against its own copy after
``peepopt`` fails, and passes without it::

    read_slang tests/cases/synthesis/shiftadd_select.sv --top shiftadd_select; proc; opt_expr;
    opt_clean; opt -nodffe -nosdff; opt; wreduce; copy shiftadd_select gate; peepopt gate;
    opt_clean; miter -equiv -flatten -make_outputs shiftadd_select gate miter;
    hierarchy -top miter; sat -verify -prove trigger 0 miter
    ERROR: Called with -verify and proof did fail!

Verilator and Icarus read the RTL alike. The bench passed on RTL, so the RTL
is left as it is.

Fix
---

flow/synth.tcl writes out the coarse steps of ``synth`` without ``peepopt``.
The synthesized area rose by 0.3% (2,466,121 against 2,458,026 um2 in the
Liberty's units, build/s1 against the release run). The unit co-simulation of
every unit that takes random inputs now runs in CI and at sign-off, and its
fault trial synthesizes acs_array with ``peepopt`` put back and must fail.

====================  =======================  ======================
Unit co-simulation    with peepopt             without peepopt
====================  =======================  ======================
acs_array             31,895 mismatches        0 in 20,000 cycles
decoder               192,931 mismatches       0 in 100,000 cycles
====================  =======================  ======================

After the fix
-------------

The release run of eeed583 (runs/release.rst) passed every gate-level run on
the synthesized and on the final netlist, and power and IR drop ran from the
workload. Sign-off's ``rtl`` item still fails: of 15,316 registers it leaves
6,924 unmatched by name and finds 275 differing, mostly the channelizer FFT's
operands and multiplier, the sync averages, the scheduler's drop state and the
ring writer, along with ``cfg_bresp[1]``, ``cfg_rresp[1]`` and 142 SRAM
inputs. The add-compare-select metrics no longer differ. The same fft_engine
in the demodulator is not listed, and the unit co-simulation of fft_engine,
channelizer and sync_detector shows no output difference in 20,000 random
cycles. So the remaining failure most likely comes from register names that
the proof cannot pair (the flow renames flops with a ``_reg`` suffix after
the index, ``stage_branch[0][10]_reg``, and some flops that drive ports
lose it), and from RTL unknowns such as the out-of-range select above. That
was not shown here.

The units with SRAMs or with assertions on their inputs (context_port,
ring_writer, scheduler and the top) are not co-simulated alone.
