Run 50: sign-off lines of the release run
=========================================

Each file holds the check lines and the verdict of one sign-off run of
``make signoff`` at commit b1d1027 from an empty build folder in a checkout
beside the locked limits (run 50), copied from the grade's log
(``build/signoff-standard.log``, ``build/signoff-fast.log``). The frozen
levels ran against their records; the four recoveries and the two release
1.3 tops ran with ``--release``.

The mutant survivor's note named the patched copy's file by an absolute
path under the machine's cache folder (run 50's build folder). That path
is shortened here to its place in the project, ``build/saturation/``; the
note is otherwise as the run printed it. The same was done in the earlier
excerpts of the 1.3 tops under ``runs/reports/``.
