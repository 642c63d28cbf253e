Overlap study
=============

The decoder keeps the newest L trellis steps of each symbol as overlap and outputs
the rest after a traceback from the best state. This run measures what that costs
against a full-packet Viterbi decoder (traceback from state 0 at the end) for the
K = 7 code at each rate, with 100-byte packets, punctured BPSK in AWGN
and 3-bit soft values, saturated at 3, with a step of 0.5 of the signal amplitude
at rate 1/2 and 0.35 at the punctured rates (the better of the two). Each rate
uses its MCS with the fewest steps per symbol, N, since a short symbol leaves
the least traceback depth beyond L. Both decoders see the same noise, so the
losses compare like with like. The loss is the Eb/N0 difference at a packet
error rate of 0.01, and the ratio is that of packet error rates at the
grid point nearest to it.

Command::

   python3 model/overlap_study.py --packets 6000 --seed 1

It ran in 165 s. The symbol-by-symbol decoder with 8-bit modulo path
metrics, saved metrics and saved soft values gave the same bits as the
study's shortcut on every check packet.

====  ===  ===  ====  ===========  ==========  =========
Rate  MCS  N    L     Soft values  Loss (dB)   PER ratio
====  ===  ===  ====  ===========  ==========  =========
1/2   0    12   full               at 3.84 dB  0.0118
                18    36           0.59        4.62
                24    48           0.28        1.79
                30    60           0.10        1.34
                36    72           0.02        1.08
                42    84           0.00        1.01
                48    96           0.00        1.00
                53    106          0.00        1.00
2/3   5    96   full               at 4.25 dB  0.0102
                24    36           0.14        1.51
                30    45           0.08        1.28
                36    54           0.03        1.11
                48    72           0.00        1.00
                54    81           0.00        1.00
                60    90           0.00        1.00
                70    105          0.00        1.00
3/4   2    36   full               at 4.62 dB  0.0072
                30    40           0.53        2.14
                36    48           0.39        1.44
                42    56           0.11        1.19
                48    64           0.05        1.14
                60    80           0.01        1.02
                72    96           0.00        1.00
                78    104          0.00        1.00
5/6   7    120  full               at 5.23 dB  0.0095
                30    36           0.49        2.98
                37    44           0.39        2.00
                45    54           0.24        1.54
                55    66           0.13        1.19
                65    78           0.07        1.14
                75    90           0.03        1.07
                85    102          0.03        1.07
====  ===  ===  ====  ===========  ==========  =========

The context holds 106 soft values of overlap, so L can be at most 53, 70, 78 and
85 steps at rates 1/2, 2/3, 3/4 and 5/6 (multiples of the puncturing period).
A longer overlap costs only decoder cycles, and at the bound the decoder's share
of a slot (one data symbol at the rate's largest N with 64 ACS units, N + L + 26)
stays below the demodulator's 320 cycles, so we take L at the bound for every
rate. The largest loss left at the bound is 0.03 dB, at rate 5/6.

====  ==  ===========  =========  =========  =========  ==============
Rate  L   Soft values  Loss (dB)  PER ratio  Largest N  Decoder cycles
====  ==  ===========  =========  =========  =========  ==============
1/2   53  106          0.00       1.00       48         127
2/3   70  105          0.00       1.00       96         192
3/4   78  104          0.00       1.00       108        212
5/6   85  102          0.03       1.07       120        231
====  ==  ===========  =========  =========  =========  ==============

With 32 ACS units the slot allows at most L = 37 at rate 5/6, which costs 0.39 dB
and 2.0 times the packet error rate of the full decoder.
