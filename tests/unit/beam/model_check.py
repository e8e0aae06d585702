#!/usr/bin/env python3
# ===========================================================================
# model_check.py  Testbench reference against the bit-exact model
# ===========================================================================

import pathlib
import random
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / 'model'))

import beam_case as ref                      # noqa: E402
from bfmodel import chain                    # noqa: E402
from bfmodel import tables as T              # noqa: E402


def main():
    interp = ref.read_interp(HERE.parents[2] / 'rtl' / 'tables' / 'interp.hex')
    if interp != T.INTERP_ARRAY.tolist():
        print('FAIL  rtl/tables/interp.hex differs from the model table')
        return 1

    rng = random.Random(7)
    q = ref.quarter_table()
    failures = 0
    checks = 0

    # Coefficients over the clamped range and beyond it
    sounds = [19000, 20800, 27200, 30000] + [rng.randrange(20800, 27201) for _ in range(12)]
    for sound in sounds:
        weights = np.array([[rng.randrange(-32768, 32768) for _ in range(128)] for _ in range(4)])
        weights[0, :8] = -32768
        weights[1, :8] = 32767
        coef = chain.generator(sound, weights)
        for b in range(4):
            for e in range(128):
                mine = ref.coefficient(q, sound, b, e, int(weights[b, e]))
                theirs = chain.coefficient_word(coef, b, e)
                checks += 1
                if mine != theirs:
                    failures += 1
                    if failures <= 10:
                        print(f'coefficient sound {sound} beam {b} element {e}: '
                              f'{mine:011x} model {theirs:011x}')

    # Beam outputs from a full history, with samples near full scale
    m_lo, j_lo, j_hi = 1000, 1010, 1050
    y_i = np.array([[rng.randrange(-32768, 32768) for _ in range(128)] for _ in range(j_hi - m_lo)])
    y_q = np.array([[rng.randrange(-32768, 32768) for _ in range(128)] for _ in range(j_hi - m_lo)])
    y_i[20:30] = 32767
    y_q[20:30] = -32768
    runs = []
    for sound in sounds[:6]:
        weights = np.array([[rng.randrange(-32768, 32768) for _ in range(128)] for _ in range(4)])
        coef = chain.generator(sound, weights)
        for b in range(4):
            words = [chain.coefficient_word(coef, b, e) for e in range(128)]
            runs.append((sound, b, words, chain.beam(y_i, y_q, m_lo, j_lo, j_hi, coef, b)))

    # The history holds 16 samples, so it is filled as the beam unit sees it
    history = ref.History()
    written = m_lo
    for j in range(j_lo, j_hi):
        while written <= min(j + 3, j_hi - 1):
            for e in range(128):
                history.write(written, e, int(y_i[written - m_lo, e]), int(y_q[written - m_lo, e]))
            written += 1
        k = j - j_lo
        for sound, b, words, (out_i, out_q, clamp) in runs:
            mine, _ = ref.beam_output(history, interp, words, j)
            theirs = ((int(clamp[k]) << 33) | ((int(out_i[k]) & 0xFFFF) << 16)
                      | (int(out_q[k]) & 0xFFFF))
            checks += 1
            if mine != theirs:
                failures += 1
                if failures <= 10:
                    print(f'beam sound {sound} beam {b} j {j}: {mine:09x} model {theirs:09x}')

    # Aborted trailer of a ping whose trailer was lost
    for number in (0, 1, 0x7FFF, 0xFFFE, 0xFFFF):
        mine = ref.aborted_trailer(number)
        theirs = chain.trailer_words(number, [None] * 8, aborted=True)
        checks += 1
        if mine != theirs:
            failures += 1
            print(f'aborted trailer {number}: {mine} model {theirs}')

    print(f'model_check: {checks} checks, {failures} differences')
    print('RESULT: PASS' if failures == 0 and checks > 0 else 'RESULT: FAIL')
    return 0 if failures == 0 and checks > 0 else 1


if __name__ == '__main__':
    sys.exit(main())
