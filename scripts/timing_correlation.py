import argparse
import glob
import os
import statistics
import sys

SIDES = {'max': 'setup', 'min': 'hold'}


def fail(message):
    print(f'TIMING CORRELATION FAIL: {message}')
    sys.exit(1)


def read_slacks(path, signoff):
    """Worst slack by side and endpoint pin."""
    if not os.path.isfile(path):
        fail(f'no slack file {path}')
    worst = {'max': {}, 'min': {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            word = line.rstrip('\n').split('\t')
            if word[0] != 'slack':
                if signoff:
                    continue
                fail(f'{path}:{number}: cannot read "{line.strip()}"')
            try:
                if signoff:
                    side, slack, pin = word[1], float(word[4]), word[5]
                else:
                    side, slack, pin = word[1], float(word[3]), word[4]
            except (IndexError, ValueError):
                fail(f'{path}:{number}: cannot read "{line.strip()}"')
            if side not in worst:
                fail(f'{path}:{number}: unknown side {side}')
            if pin not in worst[side] or slack < worst[side][pin]:
                worst[side][pin] = slack
    if not worst['max'] or not worst['min']:
        fail(f'{path} holds no setup or no hold slack')
    return worst


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True, help='sign-off run folder')
    parser.add_argument('--flow', required=True, help='folder of the flow timing, MODE_CORNER.tsv')
    parser.add_argument('--modes', default='func shift mbist')
    parser.add_argument('--corners', default='slow fast')
    parser.add_argument('--endpoints', type=int, default=200)
    parser.add_argument('--bar', type=float, default=0.020, help='largest median difference, ns')
    arguments = parser.parse_args()

    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            found = glob.glob(os.path.join(arguments.signoff, 'timing', mode, corner + '_*', 'sta.tsv'))
            if len(found) != 1:
                fail(f'no single sign-off timing of mode {mode} at corner {corner} in {arguments.signoff}')
            signoff = read_slacks(found[0], True)
            flow = read_slacks(os.path.join(arguments.flow, f'{mode}_{corner}.tsv'), False)
            for side in ('max', 'min'):
                ends = sorted(signoff[side], key=lambda pin: (signoff[side][pin], pin))[:arguments.endpoints]
                missing = [pin for pin in ends if pin not in flow[side]]
                if missing:
                    fail(f'{mode} {corner} {SIDES[side]}: the flow does not time {len(missing)} of the '
                         f'worst endpoints, such as {missing[0]}')
                differences = [flow[side][pin] - signoff[side][pin] for pin in ends]
                worst_pin = max(ends, key=lambda pin: abs(flow[side][pin] - signoff[side][pin]))
                rows.append({
                    'mode': mode, 'corner': corner, 'check': SIDES[side], 'ends': len(ends),
                    'signoff': signoff[side][ends[0]], 'flow': min(flow[side].values()),
                    'median': statistics.median(differences),
                    'p90': percentile([abs(value) for value in differences], 0.9),
                    'worst': flow[side][worst_pin] - signoff[side][worst_pin], 'pin': worst_pin,
                })

    print(f'Timing correlation of the flow with sign-off run {arguments.signoff}')
    print(f'Difference is the flow\'s slack less sign-off\'s on the {arguments.endpoints} worst endpoints '
          'of sign-off (ns); positive reads better in the flow.')
    print()
    header = ('mode', 'corner', 'check', 'ends', 'WNS sign-off', 'WNS flow', 'median', '90% of |d|', 'worst')
    print('| ' + ' | '.join(header) + ' |')
    print('|' + '---|' * len(header))
    for row in rows:
        print(f"| {row['mode']} | {row['corner']} | {row['check']} | {row['ends']} | {row['signoff']:+.3f} | "
              f"{row['flow']:+.3f} | {row['median']:+.3f} | {row['p90']:.3f} | {row['worst']:+.3f} |")
    print()
    for row in rows:
        print(f"worst difference {row['mode']} {row['corner']} {row['check']}: {row['worst']:+.3f} ns at {row['pin']}")

    over = [row for row in rows if abs(row['median']) > arguments.bar]
    if over:
        fail(', '.join(f"{row['mode']} {row['corner']} {row['check']} median {row['median']:+.3f} ns"
                       for row in over) + f' (bar {arguments.bar:.3f} ns)')
    print(f'TIMING CORRELATION PASS: every median within {arguments.bar:.3f} ns')


if __name__ == '__main__':
    main()
