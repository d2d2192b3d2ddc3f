import sys
import traceback


class Report:
    def __init__(self, check, subject):
        self.check = check
        self.misses = 0
        self.done = []
        self.failed = []
        print(f"{check}: {subject}")

    def run(self, name, function, *arguments):
        """Runs one section; a section that stops with an error counts as a miss."""
        print(f"\n{name.upper()}")
        try:
            function(*arguments)
        except Exception as error:
            detail = traceback.format_exception_only(type(error), error)[-1].strip()
            print(f"  MISS {name} could not be checked: {detail}")
            self.misses += 1
            self.failed.append(name)
            return
        self.done.append(name)

    def line(self, text):
        print(f"  {text}")

    def judge(self, passed, text):
        print(f"  {'ok  ' if passed else 'MISS'} {text}")
        if not passed:
            self.misses += 1
        return passed

    def miss(self, text):
        self.judge(False, text)

    def finish(self, expected):
        missing = [name for name in expected if name not in self.done and name not in self.failed]
        for name in missing:
            print(f"  MISS section {name} was not reported")
        failed = self.misses + len(missing)
        print()
        if failed:
            print(f"{self.check}: FAIL ({failed} misses)")
        else:
            print(f"{self.check}: PASS")
        sys.exit(1 if failed else 0)


def fail(check, text):
    print(f"{check}: {text}")
    print(f"{check}: FAIL (input not read)")
    sys.exit(1)
