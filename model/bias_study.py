# Settled coefficient with a linear amplifier for three engines: g divided toward zero
# (release 1.2's layout), g rounded to nearest (the ECO'd top), and g rounded with eight
# more fraction bits, which shows what of the offset g's precision still leaves. Prints
# the bias (mean over loop phases), the rms and the largest |c| at each level.

import math
import multiprocessing
import sys

import alc_model as alc
import amplifier as amp

LEVELS = (-6, -12, -15, -18)
PHASES = (7, 19, 34, 47, 61, 74, 101, 128, 163, 199, 236, 287)
SEEDS = (1, 2)
FINE_BITS = 22


def fine_engine(s_yy, s_fy, s_fc, s_4, s_6, mu, gain_division=None):
    if s_yy == 0 or s_6 == 0:
        return None
    g = (alc.div_nearest(s_fy[0] << FINE_BITS, s_yy), alc.div_nearest(s_fy[1] << FINE_BITS, s_yy))
    r = (s_fc[0] - ((g[0] * s_4) >> FINE_BITS), s_fc[1] - ((g[1] * s_4) >> FINE_BITS))
    v = ((g[0] * r[0] + g[1] * r[1]) >> FINE_BITS, (g[0] * r[1] - g[1] * r[0]) >> FINE_BITS)
    e = (alc.saturate(alc.div(v[0] << 14, s_6), 16), alc.saturate(alc.div(v[1] << 14, s_6), 16))
    delta = (alc.update_delta(e[0], mu), alc.update_delta(e[1], mu))
    return alc.AdaptResult(s_yy, s_fy, s_fc, s_4, s_6, g, r, v, e, delta)


def settled(case):
    engine, level, phase, seed = case
    if engine == "fine":
        alc.adapt_from_sums = fine_engine
    division = alc.div if engine == "toward zero" else alc.div_nearest
    history = amp.adaptation_study(amp.loop_gain(0.25, phase), 0.0, 150,
                                   rms=2048 * 10 ** (level / 20), seed=seed, gain_division=division)
    return sum(complex(*c) for c in history[50:]) / len(history[50:])


def main():
    engines = ("toward zero", "nearest", "fine")
    cases = [(engine, level, phase, seed) for engine in engines for level in LEVELS
             for phase in PHASES for seed in SEEDS]
    with multiprocessing.Pool(int(sys.argv[1]) if len(sys.argv) > 1 else 4) as pool:
        values = dict(zip(cases, pool.map(settled, cases)))
    print(f"settled c, mean of updates 50 to 150, {len(PHASES)} loop phases x {len(SEEDS)} seeds")
    print(f"{'level':>6} {'g':>12} {'bias':>16} {'|bias|':>7} {'rms':>7} {'largest':>8} {'dBc (rms)':>10}")
    for level in LEVELS:
        for engine in engines:
            group = [values[engine, level, phase, seed] for phase in PHASES for seed in SEEDS]
            bias = sum(group) / len(group)
            rms = math.sqrt(sum(abs(c) ** 2 for c in group) / len(group))
            dbc = amp.cubic_term_dbc((rms, 0), 2048 * 10 ** (level / 20))
            print(f"{level:>6} {engine:>12} {bias.real:>8.1f}{bias.imag:>+7.1f}j {abs(bias):>7.1f} "
                  f"{rms:>7.1f} {max(map(abs, group)):>8.1f} {dbc:>10.1f}")


if __name__ == "__main__":
    main()
