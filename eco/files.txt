# Copied from the repository root into the release 2.1.1 copy, one path a line
rtl
tb
model
tests/cases
design.json
