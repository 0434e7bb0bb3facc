Run 53: sign-off lines of revision B's development build
=========================================================

Each file holds the check lines, notes and verdict of one sign-off run on
revision B's development build at commit a698be3, copied from the run's
console output. The standard grade's tile, top and their recoveries ran
with ``--record`` (the records are ``runs/signoff.csv``); this was not a
release run and no run here used ``--release``. The fast tile's run failed
on clock slew at TT and its record was not kept; the fast top and the fast
recoveries were not signed off. Paths under the machine's cache folder are
shortened to ``build/``.
