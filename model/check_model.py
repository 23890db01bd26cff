"""Tynset-EC model self-check"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tynset_model as model  # noqa: E402

# Every expected number below was worked by hand from the datapath arithmetic,
# for an equalizer of 24 taps.
TAPS = 24
TERMS_10000 = [9000, 7000, 5000, 3500, 2500, 1750, 1250, 875,
               625, 438, 313, 219, 156, 109, 78, 55]

results = {"passed": 0, "failed": 0}
plant = False


def planted(value, wrong):
    return wrong if plant else value


def expect(name, got, wanted):
    if got == wanted:
        results["passed"] += 1
        print(f"ok    {name}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name}: got {got}, expected {wanted}")


def run_side(symbols, settings):
    side = model.Side(TAPS)
    return [side.run(r0, r1, x, settings) for r0, r1, x in symbols]


def check_template():
    print("template terms")
    expect("terms of A = 10000", model.template_terms(planted(10000, 10001)), TERMS_10000)
    expect("terms of A = -32768", model.template_terms(-32768), [-t for t in model.TEMPLATE])


def check_single_impulse():
    print("single impulse on phase 0 of symbol 3, tail injected as t_j // 4")

    # impulse at sample 6, its terms owed by samples 7 to 22
    stream = [0] * 24
    stream[6] = planted(2500, 2501)
    for j, term in enumerate(TERMS_10000):
        stream[7 + j] = term // 4
    symbols = [(stream[2 * n], stream[2 * n + 1], 0) for n in range(12)]
    passes = run_side(symbols, model.Settings())

    flags = [(p.impulse0, p.impulse1) for p in passes]
    wanted = [(False, False)] * 12
    wanted[3] = (True, False)
    expect("impulse flags", flags, wanted)
    expect("residual of symbol 3", passes[3].residual, (10000, 0))
    expect("level after symbols 3 and 4", (passes[3].level, passes[4].level), (699, 656))

    residuals = [passes[n].residual[p] for n in range(4, 12) for p in range(2)][:15]
    wanted = [0, 0, 0, 0, -2, -2, -3, -1, -2, -1, -3, 0, -1, -2, -3]
    expect("cleaned residuals of samples 8 to 22", residuals, wanted)


def check_terms_add():
    print("second impulse on phase 1 of symbol 4, three samples after the first")
    stream = [0] * 24
    stream[6] = 2500
    for j, term in enumerate(TERMS_10000):
        stream[7 + j] += term // 4
    stream[9] += planted(2500, 2501)
    for j, term in enumerate(TERMS_10000):
        if 10 + j < len(stream):
            stream[10 + j] += term // 4
    symbols = [(stream[2 * n], stream[2 * n + 1], 0) for n in range(12)]
    passes = run_side(symbols, model.Settings())

    expect("impulse flags of symbols 3 and 4",
           [(p.impulse0, p.impulse1) for p in passes[3:5]], [(True, False), (False, True)])
    expect("residuals of symbol 4", passes[4].residual, (0, 10000))
    expect("level after symbol 4", passes[4].level, 968)
    expect("residuals of symbol 5 (12500 and 9500 owed)", passes[5].residual, (0, 0))


def check_slicer():
    print("data slicer, one decision per level, and the training slicer")
    pairs = [(-2048, -1920), (-1700, -1664), (-1409, -1408), (-1280, -1152),
             (-769, -896), (-640, -640), (-257, -384), (-1, -128),
             (0, 128), (256, 384), (planted(700, 828), 640), (1023, 896),
             (1100, 1152), (1535, 1408), (1664, 1664), (2047, 1920)]
    for y, wanted in pairs:
        expect(f"slicer y {y}", model.slicer(y, 0), wanted)
    for y, wanted in ((0, 1024), (-1, -1024), (2047, 1024), (-2048, -1024)):
        expect(f"training slicer y {y}", model.slicer(y, 1), wanted)


def check_equalizer():
    print("equalizer at reset gain, frozen, with the output wrap")

    # phase 1 of symbol n reaches the centre tap at pass n + 6
    levels = [planted(1920, 1921), -1920, 100, -1, 2100, -2100, 1000]
    symbols = [(0, r1, 0) for r1 in levels] + [(0, 0, 0)] * 6
    passes = run_side(symbols, model.Settings(mu_ffe=0, thresh=255))
    expect("soft decisions of passes 6 to 12", [p.y for p in passes[6:13]],
           [1920, -1920, 100, -1, -1996, 1996, 1000])
    expect("decisions of passes 6 to 12", [p.decision for p in passes[6:13]],
           [1920, -1920, 128, -128, -1920, 1920, 896])
    expect("impulse flags", any(p.impulse for p in passes), False)


def check_echo():
    print("echo canceller, one update on each lane")
    settings = model.Settings(mu_echo=0xffff, thresh=255, clip=255)
    symbols = [(4000, -4000, 2047), (0, 0, 0), (250, -250, planted(2047, 2000))]
    passes = run_side(symbols, settings)
    expect("residuals of pass 0", passes[0].residual, (16000, -16000))
    expect("level after pass 0", passes[0].level, 1465)
    expect("echo estimates of pass 1", passes[1].echo, (0, 0))
    expect("echo estimates of pass 2", passes[2].echo, (999, -1000))
    expect("residuals of pass 2", passes[2].residual, (1, 0))


def check_saturation():
    print("rounding and saturation corners")
    expect("echo estimate of the largest sum", model.echo_estimate((1 << 37) - 1), 32767)
    expect("echo estimate of the smallest sum", model.echo_estimate(-(1 << 37)), -32768)
    expect("echo estimate just below the limit", model.echo_estimate(32767 * 4096 + 2047), 32767)
    expect("echo estimate just past the limit", model.echo_estimate(-32768 * 4096 - 2049), -32768)
    expect("residual high", model.residual(8191, -32768, planted(0, 32768)), 32767)
    expect("residual low", model.residual(-8192, 32767, 107699), -32768)
    expect("echo steps around zero",
           [model.echo_step(u, 4096) for u in (8, 7, -8, -9)], [1, 0, 0, -1])
    expect("echo steps at full scale",
           [model.echo_step(u, 0xffff) for u in (-32768, 32767)], [-32767, 32767])
    coefficients = model.update_coefficients(
        np.array([2147483000, -2147483000], dtype=np.int64), 32767,
        np.array([2047, -2048], dtype=np.int64))
    expect("coefficient saturation", coefficients.tolist(), [2147483647, -2147483648])
    expect("equalizer increment", model.ffe_increment(32767, 32767), 16383)
    expect("equalizer steps",
           [model.ffe_step(e, m) for e, m in ((4000, 0xffff), (-3967, 0xffff), (100, 256),
                                              (-1, 128), (-2, 128))],
           [32767, -32768, 100, 0, -1])
    expect("soft decision wrap",
           [model.soft_decision(v) for v in ((2048 << 20) - 524288, (2047 << 20) + 524287,
                                              -524289, -524288)],
           [-2048, 2047, -1, 0])
    expect("level tracking",
           [model.track(level, v) for level, v in ((0, -32768), (32768, 0), (100, 131),
                                                   (100, 99), (17, 0), (16, 0))],
           [1024, 31744, 101, 100, 16, 16])
    expect("detection threshold",
           [model.detect(v, t, level) for v, t, level in ((1, 0, 0), (0, 0, 0),
                                                          (4096, 64, 512), (4097, 64, 512),
                                                          (-4097, 64, 512))],
           [True, False, False, True, True])
    expect("clip limit", (model.clip_limit(24, 512), model.huber(-2000, 1536)), (1536, -1536))


def check_frames():
    print("serial frames")
    bits = model.adc_frame(-1, planted(0x1234, 0x1235))
    expect("ADC frame", hex(model.frame_word(bits)), "0xfffc48d0")
    expect("ADC frame decode", model.adc_decode(model.word_bits(0xfffc48d0)), (-1, 0x1234))
    expect("DAC frame", hex(model.frame_word(model.dac_frame(-5))), "0xffb0ffb0")
    expect("DAC frame decode", model.dac_decode(model.word_bits(0xffb0ffb0)), -5)
    expect("framer transmit frame", hex(model.frame_word(model.framer_tx_frame(0x123, -19))),
           "0x123fed00")
    expect("framer transmit decode", model.framer_tx_decode(model.word_bits(0x123fed00)),
           (0x123, -19))
    rx = model.framer_rx_frame((1920, 1, 0), (-1920, 1, 1))
    expect("framer receive frame", hex(model.frame_word(rx)), "0x780880b0")
    expect("framer receive decode", model.framer_rx_decode(model.word_bits(0x780880b0)),
           ((1920, 1, 0), (-1920, 1, 1)))
    expect("ring command", hex(model.frame_word(model.ring_command(1, 0x11, 0xabcd))),
           "0x91abcd00")
    expect("ring command decode", model.ring_command_decode(model.word_bits(0x91abcd00)),
           (1, 0x11, 0xabcd))
    expect("ring response", hex(model.frame_word(model.ring_response(1, 0x07, 0x0200))),
           "0x87020000")
    expect("ring response decode", model.ring_response_decode(model.word_bits(0x87020000)),
           (1, 0x07, 0x0200))


def check_package():
    print("package")
    taps = model.package_ffe_taps()
    expect("FFE_TAPS even and within 16 to 32", taps % 2 == 0 and 16 <= taps <= 32, True)


def main():
    global plant
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", action="store_true",
                        help="feed one wrong input to each group, which must then fail")
    plant = parser.parse_args().plant
    if plant:
        print("planting one wrong input in each group")

    check_template()
    check_single_impulse()
    check_terms_add()
    check_slicer()
    check_equalizer()
    check_echo()
    check_saturation()
    check_frames()
    check_package()

    print(f"model: {results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
