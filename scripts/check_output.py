# Result lines of the project's checks

import sys


def give_up(message):
    print(f"check: ERROR {message}")
    sys.exit(2)


def report(name, value, limit, passed):
    print(f"check: {name} {value} {limit} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1
