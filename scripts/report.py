class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, problems, detail, lines=()):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for problem in problems[:10]:
                print(f"     {problem}")
            if len(problems) > 10:
                print(f"     and {len(problems) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")
        for line in lines:
            print(f"     {line}")

    def not_checked(self, name, reason):
        self.failed += 1
        print(f"NOT CHECKED {name}: {reason}")

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")
