ci-checks: the global-placement checks fail on bad inputs
=========================================================

``make ci-place`` runs ``flow/checks.tcl`` on the partition after global
placement. Each check was run once on a broken copy of place-p4's database
or constraints (under /tmp, outside the repository), and each exited 1.

.. list-table::
   :header-rows: 1

   * - Fault put in
     - Reported
   * - ``set_false_path -from [get_ports no_such_port]``
     - ``sdc: [WARNING STA-0366] port 'no_such_port' not found.``
   * - no output delay on ``bist_diag_out``
     - ``check_setup: Warning: There is 1 unconstrained endpoint.``
   * - u_bank1 moved 5 um west onto u_bank0, status PLACED
     - ``macro u_store/u_bank1.u_macro: status PLACED``, ``outside the core``,
       ``macros u_store/u_bank0.u_macro and u_store/u_bank1.u_macro overlap``
   * - one buffer's VDD pin disconnected
     - ``supply: _25_/VDD not on a POWER net``

The supply check also caught a real fault while the flow was written: the
buffers that timing-driven global placement adds had no supply connection
until global_connect was run after it (2,476 pins reported).

On the unbroken database the checks pass (``0 failures``). The grid part
runs check_power_grid on a legalized copy in the check's own session, since
cells are off their rows after global placement.
