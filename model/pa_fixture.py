# ------------------------------------------------------------------------------
# pa_fixture.py    power amplifier stand-in for feedback tests
# ------------------------------------------------------------------------------

FEEDBACK_MIN = -2048
FEEDBACK_MAX = 2047


def amplify_rail(rail, other):
    # Python integers and >> floor toward minus infinity, as the bench's >>> does
    return (rail >> 2) - ((rail * (rail * rail + other * other)) >> 28)


def pa(u_i, u_q):
    """Feedback sample (fb_i, fb_q, fb_ovr) for one 14-bit DAC word."""
    y_i = amplify_rail(u_i, u_q)
    y_q = amplify_rail(u_q, u_i)
    over = not (FEEDBACK_MIN <= y_i <= FEEDBACK_MAX and FEEDBACK_MIN <= y_q <= FEEDBACK_MAX)
    y_i = min(max(y_i, FEEDBACK_MIN), FEEDBACK_MAX)
    y_q = min(max(y_q, FEEDBACK_MIN), FEEDBACK_MAX)
    return y_i, y_q, int(over)


def pa_block(words):
    """Feedback for a sequence of (u_i, u_q) pairs, as a list of (y_i, y_q, ovr)."""
    return [pa(int(u_i), int(u_q)) for u_i, u_q in words]
