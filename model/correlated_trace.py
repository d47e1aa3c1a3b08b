#!/usr/bin/env python3
# Why a run of the correlated-EOG study resets P: the cause of each reset with the diagonal and regressor before it

import argparse
import sys

import correlated_study as cs
import zapateado_model as zm


def main():
    parser = argparse.ArgumentParser(description="trace the P resets of one run of model/correlated_study.py")
    parser.add_argument("release", choices=sorted(cs.RELEASES))
    parser.add_argument("case", help="a case name of the study, for example strong_m12_steady_0.99")
    parser.add_argument("--m", type=int, nargs="+", default=[6, 10, 15],
                        help="the --m of the study's command, which sets each case's seed")
    parser.add_argument("--shown", type=int, default=6, help="resets printed")
    args = parser.parse_args()

    fraction = cs.P_FRACTION[args.release]
    found = [case for case in cs.cases(False, args.release, args.m) if case["name"] == args.case]
    if not found:
        print(f"FAIL no case {args.case}")
        return 1
    if fraction is None:
        fraction = 10 + found[0]["m"]
    causes = []

    def traced(update):
        def step(p, w, x, e, m, p_max):
            diagonal = [p[index] for index in zm.P_DIAGONAL]
            result = update(p, w, x, e, m, p_max)
            if result[2]:
                cause = "diagonal <= 0" if min(diagonal) <= 0 else "q < 0"
                causes.append((cause, [d / float(1 << fraction) for d in diagonal],
                               [v / float(1 << 23) for v in x]))
            return result
        return step

    if args.release == "p19":
        cs.rls_update_p19 = traced(cs.rls_update_p19)
    elif args.release == "scale":
        cs.rls_update_scale = traced(cs.rls_update_scale)
    elif args.release == "carry":
        zm.rls_update = traced(zm.rls_update)
    elif args.release in ("1.3", "1.4", "1.4-diff0"):
        cs.rls_update_r14 = traced(cs.rls_update_r14)
    else:
        print(f"FAIL no trace for release {args.release}")
        return 1
    result = cs.run_case(found[0])
    print(f"{args.release} {args.case}: {len(result['resets'])} P resets at updates {result['resets']}")
    for cause, diagonal, x in causes[:args.shown]:
        print(f"  {cause}; P diagonal {' '.join(f'{d:.5g}' for d in diagonal)}; x {' '.join(f'{v:.4f}' for v in x)}")
    if len(causes) != len(result["resets"]):
        print(f"FAIL {len(causes)} causes traced for {len(result['resets'])} resets")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
