from bfmodel.timebase import OK, MISSING, REJECTED, DISAGREEING

DOWN, EXCLUDED, CANDIDATE, USED = 0, 1, 2, 3     # INPUT_STATE codes
STATE_NAMES = ("down", "excluded", "candidate", "used")


def next_state(state, status, first_block, trained=True):
    if not trained:
        return DOWN
    if state == DOWN:
        return EXCLUDED
    if status != OK:
        return EXCLUDED
    if state == EXCLUDED:
        return CANDIDATE
    if state == CANDIDATE and first_block:
        return USED
    return state


# One transition is taken a block, so an input that turns Candidate at the
# first block of a second is used only from the first block of the next.
def input_trace(blocks, state=DOWN):
    states, valid = [], []
    for status, first_block, trained, reset in blocks:
        if reset:
            state = DOWN
        state = next_state(state, status, first_block, trained)
        states.append(state)
        valid.append(state == USED and status == OK)
    return states, valid


# The frame that a jump takes still reads OK in the tick's status, but a jump
# counts as a missing frame on every input.
def link_trace(ticks, link, trained=True):
    blocks = []
    for tick in ticks:
        first_block = tick.timestamp is not None and tick.timestamp[1] == 0
        ready = trained(tick.cycle) if callable(trained) else trained
        status = MISSING if tick.kind == "jump" else tick.status[link]
        blocks.append((status, first_block, ready, tick.released))
    return input_trace(blocks)


def ring_status(accepted, timestamp, sender, expected, position, ring_size):
    if accepted is None:
        return MISSING
    if not accepted:
        return REJECTED
    if timestamp != expected or sender != (position - 1) % ring_size:
        return DISAGREEING
    return OK
