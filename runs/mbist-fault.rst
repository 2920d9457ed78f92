mbist-fault: the MBIST fault check in CI at commit 1f9eb58
==========================================================

``.ci/run`` ran on a fresh clone of commit 1f9eb58 with an empty HOME and
build folder. ``make ci`` passed in 16 minutes, and its ``mbist-fault`` step
(``scripts/mbist_fault.sh``, four-state Icarus 13) printed the lines below.
In each run MBIST is requested through the TAP, MBIST_STATUS is captured
until it shows done without running, and then one more MBIST_STATUS capture
and one AXI4-Lite read of STATUS must both give the expected word. Bits:
2 done, 3 any fail, 4 window bank 0, 5 window bank 1, 6 staging, 7 record
FIFO. Every run had finished by cycle 4,002 of ``clk``.

The good runs read the RTL of the commit. The two bad inputs are copies of
the RTL in which ``mf_mbist`` makes no SRAM access: in
``mbist_access_removed`` the line that drives ``access`` is deleted, as in
the fault under test, and in ``mbist_access_low`` it drives 0. Each ran the
first fault case and had to fail. With the line deleted, ``access`` is
unknown in the four-state run, so the fail bits read as unknown; with it
held low, the run reads done with no fail bit. The same deletion passed all
17 items of sign-off's bench (``signoff run --only bench`` on a clone of
commit 346e927 with the line removed, 137 s), as the bench's SRAM models
never read a wrong value.

::

    good none: MBIST_FAULT PASS
        fault none: MBIST_STATUS 004, STATUS 00000004, expected 004, run done by cycle 4002
    good window0_word0: MBIST_FAULT PASS
        FAULT window0: word 0 bit 255 stuck at 1
        fault window0: MBIST_STATUS 01c, STATUS 0000001c, expected 01c, run done by cycle 4002
    good window0_word37: MBIST_FAULT PASS
        FAULT window0: word 37 bit 128 stuck at 0
        fault window0: MBIST_STATUS 01c, STATUS 0000001c, expected 01c, run done by cycle 4002
    good window1_word63: MBIST_FAULT PASS
        FAULT window1: word 63 bit 0 stuck at 0
        fault window1: MBIST_STATUS 02c, STATUS 0000002c, expected 02c, run done by cycle 4002
    good window1_word1: MBIST_FAULT PASS
        FAULT window1: word 1 bit 77 stuck at 1
        fault window1: MBIST_STATUS 02c, STATUS 0000002c, expected 02c, run done by cycle 4002
    good stage_word255: MBIST_FAULT PASS
        FAULT stage: word 255 bit 63 stuck at 1
        fault stage: MBIST_STATUS 04c, STATUS 0000004c, expected 04c, run done by cycle 4002
    good stage_word128: MBIST_FAULT PASS
        FAULT stage: word 128 bit 17 stuck at 0
        fault stage: MBIST_STATUS 04c, STATUS 0000004c, expected 04c, run done by cycle 4002
    good record_word0: MBIST_FAULT PASS
        FAULT record: word 0 bit 0 stuck at 0
        fault record: MBIST_STATUS 08c, STATUS 0000008c, expected 08c, run done by cycle 4002
    good record_word200: MBIST_FAULT PASS
        FAULT record: word 200 bit 31 stuck at 1
        fault record: MBIST_STATUS 08c, STATUS 0000008c, expected 08c, run done by cycle 4002
    mbist_access_low window0_word0: MBIST_FAULT FAIL: 2 errors
        FAULT window0: word 0 bit 255 stuck at 1
        ERROR at cycle 3994: MBIST_STATUS 004 after the run, expected 01c
        ERROR at cycle 4002: STATUS 00000004/0 after the run, expected 0000001c/0
        fault window0: MBIST_STATUS 004, STATUS 00000004, expected 01c, run done by cycle 4002
    mbist_access_removed window0_word0: MBIST_FAULT FAIL: 2 errors
        FAULT window0: word 0 bit 255 stuck at 1
        ERROR at cycle 3994: MBIST_STATUS 0xX after the run, expected 01c
        ERROR at cycle 4002: STATUS 000000xX/0 after the run, expected 0000001c/0
        fault window0: MBIST_STATUS 0xX, STATUS 000000xX, expected 01c, run done by cycle 4002

Not covered here: the check has not run in a release run (release 1.3b came
before it), each SRAM is given one stuck bit at two places and no other
fault kind (coupling, address decoder or transition faults), and a fault is
applied to the read data of one word, not to the cell array.
