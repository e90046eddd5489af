import csv

COLUMNS = ["instance", "pin", "net", "was"]


def read_changes(path):
    """The rows of a metal-only change list: comment lines, then the header."""
    try:
        text = open(path, newline="").read()
    except OSError as error:
        raise ValueError(f"cannot read the change list: {error}")
    lines = [(number, line) for number, line in enumerate(text.splitlines(), start=1)
             if line.strip() and not line.startswith("#")]
    if not lines or [cell.strip() for cell in next(csv.reader([lines[0][1]]))] != COLUMNS:
        raise ValueError(f"{path}: the header must be {','.join(COLUMNS)}")
    rows = []
    for number, line in lines[1:]:
        fields = [cell.strip() for cell in next(csv.reader([line]))]
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not row["instance"] or not row["pin"] or not row["net"]:
            raise ValueError(f"{path} line {number}: empty instance, pin or net")
        rows.append(row)
    if not rows:
        raise ValueError(f"{path}: no changes")
    return rows
