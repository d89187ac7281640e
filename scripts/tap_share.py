#!/usr/bin/env python3
import argparse
import os
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import electromigration as em
import power_integrity as pi

# A tap that the solver does not join to its strap still lets the analysis
# finish, with the other taps taking its current. Each tap must therefore
# carry at least this fraction of an even share of its rail.
FLOOR = 0.5


def main():
    parser = argparse.ArgumentParser(description="Share of each supply tap in its rail's current")
    parser.add_argument("ir", help="ir folder of a sign-off run, holding NET.current.csv for each rail")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run was given")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] sources are the taps")
    parser.add_argument("--lef", help="technology LEF (default: the flow platform's, else the kit's)")
    args = parser.parse_args()

    try:
        pi.need(args.def_file)
        settings = tomllib.load(open(pi.need(args.config), "rb"))
        sources = settings.get("power", {}).get("sources", {})
        tech_lef = args.lef or em.kit_view("lef", "sg13g2_tech.lef")
        if not tech_lef or not os.path.exists(tech_lef):
            raise pi.ReportError(f"no technology LEF ({tech_lef})")
        tech = em.read_tech(tech_lef)

        print(f"Tap share of {args.ir}, floor {FLOOR:.0%} of an even share")
        print()
        print(f"{'Rail':<5} {'x (um)':>9} {'y (um)':>9} {'mA':>8} {'Share':>7} {'Floor':>7}")
        starved = []
        for net in pi.RAILS:
            taps_of_net = sources.get(net)
            if not taps_of_net:
                raise pi.ReportError(f"{args.config}: no [power] sources.{net}")
            currents = pi.tap_currents(pi.need(os.path.join(args.ir, f"{net}.current.csv")), taps_of_net)
            taps = pi.read_taps(args.def_file, net, taps_of_net, tech, currents)
            rail = sum(tap["milliamps"] for tap in taps)
            if rail <= 0:
                raise pi.ReportError(f"the taps of {net} carry no current")
            floor = FLOOR / len(taps)
            for tap in taps:
                share = tap["milliamps"] / rail
                print(f"{net:<5} {tap['x']:>9.2f} {tap['y']:>9.2f} {tap['milliamps']:>8.2f} {share:>7.1%} {floor:>7.1%}")
                if share < floor:
                    starved.append(f"{net} tap at {tap['x']:.2f} {tap['y']:.2f} ({share:.1%})")
        print()
        if starved:
            print(f"TAP SHARE FAIL: {len(starved)} taps under the floor: {', '.join(starved)}")
            return 1
        print("TAP SHARE PASS")
        return 0
    except (pi.ReportError, em.CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"TAP SHARE FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
