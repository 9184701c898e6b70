from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 11)
    case.knob(6, 2600)
    case.knob(KNOB_MEASURE, 1)

    # widths 2 to 4, the same for a lower stripe and the stripe that pairs with it
    offsets = {0: 0, 4: 0}
    for number in range(12):
        slot = number % 4
        die0 = 4 * (slot % 2)
        block = 10 if die0 == 0 else 20
        width = 2 + offsets[die0] // 2
        case.stripe(slot, die0, width, block, offsets[die0])
        offsets[die0] += 1

    case.knob(KNOB_MEASURE, 0)
    case.wait(WAIT_QUIET)
