from make_cases import *

# gaps before the closing page, which move the parity page's allocation across the walker's scan
CLOSING_GAPS = (0, 56, 112, 168, 224, 280)


def build(case):
    case.knob(KNOB_SEED, 171)
    blocks = [5 + number for number in range(len(CLOSING_GAPS))]
    case.init_retire([1], blocks=blocks)

    for block, gap in zip(blocks, CLOSING_GAPS):
        case.knob(6, 300)

        # member 0 of a stripe of seven is a lower page that passes and is exposed
        stripe = case.stripe(0, 1, 7, block, 0, parity_lower=False, emit=False)
        for page in stripe.members[1:]:
            page.lower = False
        stripe.members[-1].gap = gap
        case.emit(stripe.members[:1])

        # its pairing page, a one-page stripe on slot 1, fails soon, so the page is lost while its
        # own stripe is still being written
        case.latency(1, 30)
        upper = case.stripe(1, 1, 1, block, 1, lower=False, parity_lower=False)
        case.fail(upper.members[0].ppa)

        # the other members pass, and the parity page's status comes 2,500 cycles after its
        # command, so no read of it may leave before then
        case.latency(0, 2500)
        case.emit(stripe.members[1:])
        case.wait(WAIT_QUIET)
