"""Writes reStructuredText simple tables for the power scripts: rows of strings, the first row the header."""


def simple_table(rows: list[list[str]]) -> str:
    """A simple table; every row has the header's number of cells, the first column is left as is."""
    width = len(rows[0])
    if any(len(row) != width for row in rows):
        raise ValueError("rows of unequal length")
    sizes = [max(len(row[column]) for row in rows) for column in range(width)]
    rule = " ".join("=" * size for size in sizes)
    lines = [rule, " ".join(cell.ljust(size) for cell, size in zip(rows[0], sizes)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value_w: float, digits: int = 3) -> str:
    """A power in W written in mW."""
    return f"{value_w * 1e3:,.{digits}f}"
