Memory fault testbench
======================

The self-test can be seen to find a fault only in a memory that has one, and the kit's simulation models have none.
``tests/mbist/`` therefore runs the self-test of ``mlsd`` on models of the three macros, written from their
datasheet, that take a fault in one chosen instance (``tests/mbist/README.rst``). The testbench works through the
block's ports as a tester does. It resets both clock domains, writes MBIST_CONTROL with ``start`` over the ring,
polls MBIST_STATUS until ``done`` is set and reads both bytes of MBIST_SIGNATURE. A case passes when the status and
the signature equal the values that ``model/mbist_model.py`` gives on the same fault, so exactly the faulty memory's
fail bit must be set, and when a set fail bit comes with a signature other than the fault-free 0xD11E.

Run on the self-test RTL of commit d433c92 at 6.25 ns, all 39 cases passed, and ``tests/mbist/run.sh`` exited
with 0::

    MBIST FAULTS PASS: 39 passed, 0 failed in 32 s

The 32 s are wall-clock time with 4 threads. The case list from the model takes 3 s, the build with the own models
12 s, the 37 runs 3.9 s (each simulates 34 us in 0.09 s), and the build with the kit's models 13 s. In every case
32.29 us passed from the return of the served start write to the return of the first status read that showed
``done``, with the ring polled about every 0.23 us. Each fault acted in its run, as the models' closing lines show
(column ``acted``: reads changed, writes held, victim bits inverted, or accesses sent to the other word).

Models against the kit
----------------------

With the kit's models in place of the own ones, the fault-free test and the test with all five compare checks gave
MBIST_STATUS 0x02 with MBIST_SIGNATURE 0xD11E, and 0x7E with 0x6ED6, the same as the own models and the interface's
table. Before the RTL was merged, each model was also run alone through March C- by a harness outside the repository,
against the engine of ``model/mbist_model.py``. All 35 faults and the three fault-free memories gave the engine
signature that the model computes on the same fault.

Cases
-----

Each memory has a stuck-at 0 and a stuck-at 1, a bit that cannot rise and one that cannot fall, a coupling whose
aggressor lies below the victim word and one whose aggressor lies above it (the victim's bit is inverted when the
aggressor's changes), and an address decoder fault that sends every access of one word to another. The column
``with the patch`` gives each case's result on the broken compare described below. A coupling is written as its
aggressor word on its victim word, and a decoder fault as the word whose accesses reach the other.

=======================  =====================  ======  =========  =====  ======  ==============
case                     fault                  status  signature  acted  result  with the patch
=======================  =====================  ======  =========  =====  ======  ==============
clean                    check 0x00             0x02    0xD11E            PASS    PASS
check_all                check 0x1F             0x7E    0x6ED6            PASS    PASS
blk_ram0.stuck0          word 21 bit 5          0x06    0x4A02     4      PASS    FAIL, 0x02
blk_ram0.stuck1          word 200 bit 47        0x06    0x3FBA     5      PASS    FAIL, 0x02
blk_ram0.no_rise         word 0 bit 16          0x06    0xBAC4     4      PASS    PASS
blk_ram0.no_fall         word 255 bit 31        0x06    0x78E9     5      PASS    FAIL, 0x02
blk_ram0.coupling_up     word 100 on 101 bit 8  0x06    0x1F08     8      PASS    PASS
blk_ram0.coupling_down   word 250 on 3 bit 40   0x06    0x0410     8      PASS    PASS
blk_ram0.decoder         word 129 as 1          0x06    0x30B4     20     PASS    PASS
blk_ram1.stuck0          word 254 bit 0         0x0A    0xE6F2     4      PASS    PASS
blk_ram1.stuck1          word 17 bit 33         0x0A    0x3A74     6      PASS    FAIL, 0x02
blk_ram1.no_rise         word 128 bit 47        0x0A    0x9C85     5      PASS    FAIL, 0x02
blk_ram1.no_fall         word 64 bit 2          0x0A    0x9AB0     5      PASS    PASS
blk_ram1.coupling_up     word 8 on 200 bit 20   0x0A    0x67D9     8      PASS    PASS
blk_ram1.coupling_down   word 77 on 76 bit 45   0x0A    0x3C55     8      PASS    FAIL, 0x02
blk_ram1.decoder         word 6 as 4            0x0A    0x41D1     20     PASS    PASS
pilot_ram.stuck0         word 63 bit 63         0x12    0xB41D     4      PASS    FAIL, 0x02
pilot_ram.stuck1         word 0 bit 48          0x12    0xDD8B     6      PASS    PASS
pilot_ram.no_rise        word 31 bit 55         0x12    0xA10D     4      PASS    FAIL, 0x02
pilot_ram.no_fall        word 32 bit 7          0x12    0xDE33     4      PASS    FAIL, 0x02
pilot_ram.coupling_up    word 1 on 62 bit 50    0x12    0x09C3     9      PASS    PASS
pilot_ram.coupling_down  word 40 on 39 bit 12   0x12    0xD6B9     8      PASS    PASS
pilot_ram.decoder        word 33 as 1           0x12    0xFEAB     20     PASS    PASS
dec_ram0.stuck0          word 128 bit 56        0x22    0xFC3C     4      PASS    PASS
dec_ram0.stuck1          word 99 bit 1          0x22    0x8D48     6      PASS    FAIL, 0x02
dec_ram0.no_rise         word 255 bit 63        0x22    0x83C7     4      PASS    FAIL, 0x02
dec_ram0.no_fall         word 3 bit 48          0x22    0x9AAF     4      PASS    PASS
dec_ram0.coupling_up     word 10 on 11 bit 60   0x22    0x2CA8     8      PASS    PASS
dec_ram0.coupling_down   word 255 on 0 bit 15   0x22    0x6600     8      PASS    FAIL, 0x02
dec_ram0.decoder         word 254 as 255        0x22    0x52FD     20     PASS    PASS
dec_ram1.stuck0          word 1 bit 32          0x42    0x8B49     5      PASS    PASS
dec_ram1.stuck1          word 250 bit 62        0x42    0x1C9E     6      PASS    PASS
dec_ram1.no_rise         word 7 bit 49          0x42    0x7100     4      PASS    FAIL, 0x02
dec_ram1.no_fall         word 180 bit 24        0x42    0xE29E     5      PASS    PASS
dec_ram1.coupling_up     word 0 on 255 bit 52   0x42    0xF43D     8      PASS    PASS
dec_ram1.coupling_down   word 130 on 129 bit 4  0x42    0x0843     8      PASS    PASS
dec_ram1.decoder         word 0 as 128          0x42    0xECCB     20     PASS    PASS
kit.clean                check 0x00             0x02    0xD11E            PASS    PASS
kit.check_all            check 0x1F             0x7E    0x6ED6            PASS    PASS
=======================  =====================  ======  =========  =====  ======  ==============

Broken compare
--------------

``tests/faults/mbist_compare_odd.patch`` makes the engines' compare look at the even bits of the word only, so a read
whose odd bits differ never sets the fail flag. The signature lanes still take every bit. Applied with ``patch -p1``
to a copy of the tree at the merge commit b657ea6, it fails the 13 cases whose fault lies on an odd bit, in every
memory, and ``tests/mbist/run.sh`` exits with 1::

    FAIL own.blk_ram0.stuck1        status 0x02 signature 0x3fba after 32.29 us (expected status 0x06 signature 0x3FBA)
         ERROR MBIST_STATUS 0x02, expected 0x06
    MBIST FAULTS FAIL: 26 passed, 13 failed ( blk_ram0.stuck0 blk_ram0.stuck1 blk_ram0.no_fall blk_ram1.stuck1
    blk_ram1.no_rise blk_ram1.coupling_down pilot_ram.stuck0 pilot_ram.no_rise pilot_ram.no_fall dec_ram0.stuck1
    dec_ram0.no_rise dec_ram0.coupling_down dec_ram1.no_rise ) in 31 s

The fault-free test and the compare check on all five memories still pass with the patch, because an inverted
expected word also differs on the even bits. The compare check therefore cannot show this fault, and only a memory
with a fault on an odd bit can. A second change, tried on the copy and not kept as a patch, held the fail flag at 0.
It failed every fault case and the compare check on both models (37 of 39), and the fault-free runs passed.

The fault entry ``mbist_compare_odd`` runs ``tests/mbist/run.sh`` and looks for the line of ``blk_ram0.stuck1``.
Sign-off's fault check, run on a copy of the configuration that held this entry alone, passed it::

    PASS  faults       1 of 1 items passed, 66 s

with the item's text "the command exited with 1 and printed 'FAIL own.blk_ram0.stuck1'".

An engine changed on the copy to raise ``A_BIST_MEN`` in the cycle after ``A_BIST_EN`` rises stopped the fault-free
run at the wrappers' assertion ``bist_enable_idle``, before the models' own check of the same datasheet rule. That
check was seen to fail only in a harness outside the repository.

Not checked
-----------

Each fault class was placed at one word and bit of each memory, not at every word or bit, and no run had faults in
two memories at once. The coupling is the inverting kind only, and the arrays start at zero, as the model's do. The
testbench runs the test from idle after reset; a start in mid-traffic and the resets during a test are runs of the
main testbench and were not repeated here with faults. No run used the four-state simulator or a netlist.
