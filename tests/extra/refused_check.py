from make_cases import *


# passing pages in groups of four on die 4, with their parity pages in groups of four on die 5, so
# that no group tag comes back while a page of the group still waits for its map update
def filler(case, number):
    group = number // 4
    return case.stripe(1 + number % 3, 4, 1, 50 + number // 200, number % 200, lower=False, parity_lower=False,
                       tag=(2 * group) % 52, parity_tag=(2 * group + 1) % 52, group_size=3)


def build(case):
    case.knob(KNOB_SEED, 151)
    case.knob(6, 300)
    case.knob(KNOB_WATCHDOG, 150000)
    case.init_retire([0, 1, 2, 7], blocks=(30, 50, 51))

    # stripe of two from age 0 whose lower closing page, at age 19, is lost when its pairing page
    # fails; the parity page's channel is held, so every stripe check of the rebuild finds it waiting
    case.knob(KNOB_HOLD_CHANNELS, 0x04)
    lost_stripe = case.stripe(0, 0, 2, 30, 0, lower=True, parity_lower=False, emit=False)
    lost_stripe.members[0].lower = False
    lost_stripe.members[0].group = 60
    lost_stripe.members[1].group = 61
    lost_stripe.parity.group = 62
    case.emit(lost_stripe.members[:1])
    count = 0
    while case.allocations < 16:
        filler(case, count)
        count += 1
    case.stripe(3, 6, 2, 31, 0, lower=False, parity_lower=False, tag=56, parity_tag=57)
    case.emit(lost_stripe.members[1:])
    pairing = case.stripe(1, 1, 1, 30, 1, lower=False, parity_lower=False, tag=63, parity_tag=58)
    case.fail(pairing.members[0].ppa)

    # writes go on while the check runs again and again, so allocations refuse some of its word B
    # reads; they wrap the table until ages 256 to 265 sit in entries 0 to 9, inside the check's range
    count = 4 * ((count + 3) // 4)
    while case.allocations < 256:
        filler(case, count)
        count += 1

    # entry 1 then holds a parity page at distance 1 from its stripe's first page, which fails and is
    # lost while the check still runs; only an age of 257 keeps it out of the lost page's stripe
    wrapped = case.stripe(0, 6, 1, 51, 0, lower=False, parity_lower=False, tag=52, parity_tag=53)
    case.fail(wrapped.parity.ppa)
    while case.allocations < 262 or count % 4:
        filler(case, count)
        count += 1
    case.wait(WAIT_CYCLES, 3000)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_QUIET)
