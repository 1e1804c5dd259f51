import argparse
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF without its first few loaded nets.")
    parser.add_argument("spef", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()

    kept = []
    section = None
    dropped = []
    with args.spef.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                section = [line]
            elif section is not None:
                section.append(line)
                if line.startswith("*END"):
                    # An inner net with a cell input on it, so that the loss shows in every copy.
                    loaded = (any(entry.startswith("*I ") and entry.split()[2] == "I" for entry in section)
                              and not any(entry.startswith("*P ") for entry in section))
                    if loaded and len(dropped) < args.count:
                        dropped.append(section[0].split()[1])
                    else:
                        kept.extend(section)
                    section = None
            else:
                kept.append(line)

    if len(dropped) < args.count or section is not None:
        raise SystemExit(f"{args.spef}: found {len(dropped)} of {args.count} loaded nets to drop")
    args.out.write_text("".join(kept))
    print(f"dropped {' '.join(dropped)}")


if __name__ == "__main__":
    main()
