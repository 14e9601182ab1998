#!/usr/bin/env python3
"""Standard-cell and macro power of a sign-off run against the stepping's goals; without a macro goal the
macros' power is only recorded."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--cells-max', type=float, required=True)
    parser.add_argument('--macros-max', type=float)
    args = parser.parse_args()

    try:
        figures = json.load(open(args.report))['figures']
        total = float(figures['power_mw'])
        macros = float(figures['macro_power_mw'])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f'check_power_goal: cannot read the power figures of {args.report}: {error!r}')

    cells = total - macros
    macro_goal = f'goal at most {args.macros_max:.3f}' if args.macros_max is not None else 'recorded, no goal'
    print(f'power {total:.3f} mW, macros {macros:.3f} mW ({macro_goal}), '
          f'standard cells {cells:.3f} mW (goal at most {args.cells_max:.3f})')
    failed = []
    if cells > args.cells_max:
        failed.append('standard cells')
    if args.macros_max is not None and macros > args.macros_max:
        failed.append('macros')
    if failed:
        sys.exit(f'check_power_goal: over the goal: {", ".join(failed)}')
    print('check_power_goal: both goals met' if args.macros_max is not None else 'check_power_goal: the standard cells\' goal met')


if __name__ == '__main__':
    main()
