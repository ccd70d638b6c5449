eco/incomplete is release 1.2's metal-only change on the release 1.1 layout.
Since release 2.0 its RTL, testbench, model and reset-check changes are part
of the sources, so its patches no longer apply here. Release 1.2 builds from
its own commit (see the README's release table).
