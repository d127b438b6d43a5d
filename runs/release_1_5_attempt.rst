Release 1.5, first attempt
==========================

Release 1.4 judged six configurations one after another in 217 minutes.
With the derivative ``dpt_4l`` there are seven, so ``make signoff`` now
builds every layout first and then runs the configurations' own checks and
sign-offs side by side (``SIGNOFF_PARALLEL``). The first attempt at release
1.5 ran from a clean checkout of commit ``ad4eab1`` with an empty
``build/``:

.. code-block:: text

   make signoff-record SIGNOFF_PARALLEL=4 SIGNOFF_JOBS=4

The layouts of all seven configurations were built one after another in 19
minutes (16:53 to 17:12). The own checks and sign-offs then ran four at a
time. About 45 minutes later the machine (15 cores, 47 GB, no swap) ran out
of memory, and the kernel killed two sign-off processes of 7.6 GB and 7.0
GB:

.. code-block:: text

   Out of memory: Killed process 20392 (python3) total-vm:11689164kB, anon-rss:7634832kB
   Out of memory: Killed process 23346 (python3) total-vm:11377308kB, anon-rss:6988584kB
   make[2]: *** [Makefile:107: signoff-b1] Killed
   FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/full-4l/activity/activity.tcl'
   make[2]: *** [Makefile:187: signoff-4l] Error 1

Revision B1's and the derivative's sign-offs were lost, so the command could
not exit 0, and we stopped the rest. At the time of the second kill each
remaining sign-off process held about 6 GB, and each configuration also ran
a routing check of up to 5.5 GB and several timers of 1 to 2 GB. Two DRC
samples of the derivative (``make drc-windows``, three threads each, at the
lowest priority) ran beside the release and added about 1 GB; they were
stopped as well. No figure of this attempt is used anywhere.

Four sign-offs side by side do not fit in 47 GB. Two, at six jobs each,
should peak near 36 GB, and a release of seven configurations at two a time
is estimated at about 170 minutes. That did not fit in what was left of the
session, so release 1.5 was not run; it is the first run of the next one
(``make signoff-record SIGNOFF_PARALLEL=2 SIGNOFF_JOBS=6``).

Before the attempt, the machine's disk had filled once (its 252 GB held the
working build, release 1.4's build and older trial layouts), and a CI run of
commit ``849f28b`` failed on ``No space left on device``. Release 1.4's
sign-off folders and the trial layouts were removed, leaving 75 GB free, and
that CI run was not counted.
