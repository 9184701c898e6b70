from make_cases import *

CUT_DELAY = 69


def build(case):
    case.knob(KNOB_SEED, 71)
    case.init_retire([2], blocks=(11,))
    case.knob(6, 500)
    for channel in (5, 6, 7):
        case.latency(channel, 3000)

    # traffic with a rebuild that waits on a held parity status
    case.stripe(0, 0, 3, 1, 0, lower=False)
    case.knob(KNOB_HOLD_CHANNELS, 0x10)
    case.stripe(1, 2, 2, 11, 0)
    upper = case.stripe(2, 2, 2, 11, 1)
    case.fail(upper.members[0].ppa)
    case.stripe(3, 5, 2, 2, 0, lower=False)
    case.wait(WAIT_CYCLES, 1500)
    case.ring_write(0x0100, 0x21)
    case.access_parity(odd=True)

    # the parity status passes, the rebuild reads start and the reset hits them
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.reset("core", length=300, freeze_parity=True, freeze_read=True, programs=True, victims=True)
    case.stripe(0, 6, 1, 13, 0, lower=False, victim=True)
    case.stripe(1, 7, 2, 13, 0, lower=False, victim=True)

    # second reset after an even number of accesses
    case.stripe(2, 0, 2, 20, 0, lower=False)
    case.stripe(3, 3, 2, 20, 0, lower=False)
    case.ring_write(0x0100, 0x22)
    case.access_parity(odd=False)
    case.reset("core", length=260, freeze_parity=True, programs=True, victims=True, first_status=True)
    case.stripe(0, 5, 1, 21, 0, lower=False, victim=True)

    # a third reset lands between the spare entry write and the bitmap write of a retirement, which
    # leaves the entry used with the block recorded and the bit clear; the cycle count follows the
    # walker's latency from the status pins to the retire unit's writes
    case.latency(2, 1500)
    cut = case.stripe(1, 2, 1, 22, 4, lower=False)
    case.fail(cut.members[0].ppa)
    case.reset("core", length=260, after_failure=CUT_DELAY, cut_retirement=(2, 22))
    case.latency(2, 500)
    case.ring_read(0x2000 + 4 * 17, (1 << 27) | (1 << 26) | ((SPARE_BASE_BLOCK + 1) << 16) | (22 << 6),
                   0x0FFFFFC0)
    word, bit = bitmap_index(2, 22)
    case.ring_read(0x1000 + 4 * word, 0, 1 << bit)

    # traffic after both resets is complete and exact, and its rebuild must not be disturbed by the
    # read-back that the first reset cut short
    case.stripe(1, 0, 3, 22, 0)
    case.stripe(2, 4, 3, 22, 0)
    upper = case.stripe(3, 0, 3, 22, 1)
    case.stripe(0, 4, 3, 22, 1)
    case.fail(upper.members[2].ppa)
    case.wait(WAIT_QUIET)
    case.check_register(0x0100, 16, 0xFF)
