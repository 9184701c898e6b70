from make_cases import *

PAIRING_HOLD = 20000


# one-page stripes in groups of four, the data pages on die0 and the parity pages on the next die
def quad(case, die0, block, offset, count=4, phase=0):
    tag = case.group()
    parity_tag = case.group()
    pages = []
    for number in range(count):
        stripe = case.stripe(1 + number % 3, die0, 1, block, offset + number, lower=False, parity_lower=False,
                             tag=tag, parity_tag=parity_tag, group_size=count - 1, phase=phase)
        pages.append(stripe.members[0])
    return pages


def build(case):
    case.knob(KNOB_SEED, 191)
    case.knob(6, 300)
    case.init_retire([0, 1], blocks=(28,))
    case.init_retire([4], blocks=(29,))
    case.init_retire([6], blocks=(30,))

    # a stripe of three at age 0 whose first two members are lower pages; they stay exposed, so the
    # head stays at age 0 and no relocation record is dropped
    stripe = case.stripe(0, 0, 3, 28, 0, parity_lower=False, emit=False)
    stripe.members[2].lower = False
    case.emit(stripe.members)

    # four groups of die 4 fail and take 15 of the 16 relocation records
    for offset, count in ((0, 4), (4, 4), (8, 4), (12, 3)):
        group = quad(case, 4, 29, offset, count)
        case.fail(group[0].ppa)

    # the pairing pages of the two lower pages; the first fails at once and takes the last record,
    # so the page at age 0 is rebuilt and moved without a record while the overflow register is
    # still clear; the second fails only after a younger stripe has been moved without a record
    case.latency(1, PAIRING_HOLD)
    upper = case.stripe(0, 0, 2, 28, 1, lower=False, parity_lower=False, emit=False)
    upper.members[0].phase = 1
    upper.members[1].phase = 3
    case.emit(upper.members)
    case.fail(upper.members[0].ppa)
    case.fail(upper.members[1].ppa)
    case.latency(1, 300)

    # passing pages up to age 80, then a group there that fails and is moved without records, which
    # leaves the overflow age more than 64 allocations past the lost page's stripe
    offset = 0
    while case.allocations < 79:
        quad(case, 6, 30, offset, min(4, (80 - case.allocations) // 2))
        offset += 4
    group = quad(case, 4, 29, 16, phase=2)
    case.fail(group[0].ppa)
    case.wait(WAIT_QUIET)
