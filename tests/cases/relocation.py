from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 101)
    case.init_retire([2], blocks=(40, 70))
    case.init_retire([5], blocks=(50, 52))
    case.init_retire([3], blocks=(70,))
    case.knob(6, 300)

    # the head's group is four pages on die 5, whose statuses are held until four other groups of
    # die 2 have failed and taken all 16 relocation records
    case.knob(KNOB_HOLD_CHANNELS, 0x20)
    head = []
    for offset in range(4):
        head.append(case.stripe(offset % 4, 5, 1, 50, offset, lower=False, tag=20, parity_tag=21,
                                group_size=3, phase=1))
    case.fail(head[0].members[0].ppa)
    for group in range(4):
        for page in range(4):
            offset = 4 * group + page
            stripe = case.stripe(offset % 4, 2, 1, 40, offset, lower=False, tag=22 + 2 * group,
                                 parity_tag=23 + 2 * group, group_size=3)
            if page == 0:
                case.fail(stripe.members[0].ppa)

    # a lower page within 64 allocations of the head's group, lost after the head's group has been
    # relocated without records, so its rebuild is abandoned as unrecoverable
    case.stripe(0, 5, 1, 52, 0, parity_lower=False, phase=1)
    upper = case.stripe(1, 5, 1, 52, 1, phase=1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_CYCLES, 1500)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_QUIET)

    # traffic goes on
    for number in range(3):
        case.stripe(number, 2 * number, 3, 60 + number, 0, lower=False, phase=1)
    case.wait(WAIT_QUIET)

    # once the head has passed 64 allocations beyond the failed groups, their records are dropped,
    # so a page relocated there gets a record and a rebuild that reads it succeeds; that stripe
    # opens 62 allocations after the overflow age and its lost member lies 65 after it, so the
    # rebuild goes ahead only if the overflow register has cleared as the head passed 64 after it
    case.next_group = 30
    for number in range(24):
        case.stripe(number % 4, (0, 4, 6)[number % 3], 1, 61, number, lower=False, phase=2)
    lost = case.stripe(0, 2, 2, 70, 0, parity_lower=False, phase=2, emit=False)
    lost.members[0].lower = False
    case.emit(lost.members[:1])
    case.stripe(1, 4, 1, 61, 24, lower=False, phase=2)
    case.emit(lost.members[1:])
    case.fail(lost.members[0].ppa)
    case.wait(WAIT_CYCLES, 1500)
    upper = case.stripe(1, 3, 1, 70, 1, phase=2)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_QUIET)
