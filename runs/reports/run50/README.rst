Run 50: sign-off lines of the release run
=========================================

Each file holds the check lines and the verdict of one sign-off run of
``make signoff`` at commit b1d1027 from an empty build folder in a checkout
beside the locked limits (run 50), copied from the grade's log
(``build/signoff-standard.log``, ``build/signoff-fast.log``). The frozen
levels ran against their records; the four recoveries and the two release
1.3 tops ran with ``--release``.
