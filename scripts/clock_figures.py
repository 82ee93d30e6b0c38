#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r'^(mean|pin) (\S+) (-?[0-9.]+)$')
FABRIC = re.compile(r'^fabric (-?[0-9.]+)$')


def read_summary(path):
    means, pins = {}, {}
    with open(path) as summary:
        lines = summary.read().splitlines()
    if not lines or not lines[0].startswith('mode '):
        raise ValueError(f'{path}: no session line')
    for line in lines[1:]:
        fabric = FABRIC.match(line)
        if fabric:
            means['fabric'] = float(fabric.group(1))
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f'{path}: unread line {line!r}')
        kind, site, value = match.groups()
        (means if kind == 'mean' else pins)[site] = float(value)
    if 'strip' not in means or 'fabric' not in means:
        raise ValueError(f'{path}: no strip or fabric mean')
    sites = sorted(site for site in means if site not in ('strip', 'fabric'))
    if not sites or any(site not in pins for site in sites):
        raise ValueError(f'{path}: a partition lacks its mean or pin arrival')
    return means, pins, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True, help='flat timing summary, func at SS')
    parser.add_argument('--fast', required=True, help='flat timing summary, func at FF')
    parser.add_argument('--insertion-max', type=float, required=True)
    parser.add_argument('--strip-max', type=float, required=True)
    parser.add_argument('--offset-max', type=float, required=True)
    parser.add_argument('--insertion', nargs=4, type=float, required=True,
                        metavar=('STRIP_SS', 'STRIP_FF', 'FABRIC_SS', 'FABRIC_FF'),
                        help="release 2.1's mean arrivals, which the chip's clock is balanced to (ps)")
    parser.add_argument('--insertion-window', type=float, required=True)
    args = parser.parse_args()

    failures = 0
    try:
        slow = read_summary(args.slow)
        fast = read_summary(args.fast)
    except (OSError, ValueError) as error:
        print(f'FAIL  clock figures: {error}')
        return 1

    def report(ok, text):
        nonlocal failures
        print(('PASS  ' if ok else 'FAIL  ') + text)
        failures += not ok

    means, pins, sites = slow
    insertion = {site: means[site] - pins[site] for site in sites}
    worst = max(insertion, key=insertion.get)
    report(insertion[worst] <= args.insertion_max,
           f'partition mean insertion delay from its pin at SS: {min(insertion.values()):.1f} to '
           f'{insertion[worst]:.1f} ps ({worst}), bound {args.insertion_max:.0f} ps')
    report(means['strip'] <= args.strip_max,
           f"strip registers' mean clock arrival at SS: {means['strip']:.1f} ps, bound {args.strip_max:.0f} ps")
    for corner, (corner_means, _, corner_sites) in (('SS', slow), ('FF', fast)):
        offsets = {site: corner_means[site] - corner_means['strip'] for site in corner_sites}
        far = max(offsets, key=lambda site: abs(offsets[site]))
        report(abs(offsets[far]) <= args.offset_max,
               f'partition mean less strip mean at {corner}: {min(offsets.values()):+.1f} to '
               f'{max(offsets.values()):+.1f} ps (worst {far}), bound +/-{args.offset_max:.0f} ps')
    strip_ss, strip_ff, fabric_ss, fabric_ff = args.insertion
    for corner, corner_means, strip, fabric in (('SS', slow[0], strip_ss, fabric_ss), ('FF', fast[0], strip_ff, fabric_ff)):
        report(abs(corner_means['strip'] - strip) <= args.insertion_window,
               f"strip mean core_clk arrival at {corner}: {corner_means['strip']:.1f} ps, release 2.1 "
               f"{strip:.1f} ps, window +/-{args.insertion_window:.0f} ps")
        report(abs(corner_means['fabric'] - fabric) <= args.insertion_window,
               f"AHB registers' mean hclk arrival at {corner}: {corner_means['fabric']:.1f} ps, release 2.1 "
               f"{fabric:.1f} ps, window +/-{args.insertion_window:.0f} ps")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
