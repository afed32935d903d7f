ECOs of earlier releases
========================

The head's layouts are built anew and need none of the ECOs below. Their
scripts, patches and configurations stay here as they stood in the commit
at which each runs; nothing in the head's build or CI reads them. Each is
rebuilt from its own commit (README, Releases), where the files stand at
the paths that their make rules name. The make includes that held their
stages stand in ``tools/archive``.

.. list-table::
   :header-rows: 1

   * - Folder
     - Change
     - Commit at which it runs
     - Command there
   * - ``release_1_1``
     - the ECO of release 1.1 on the 1.0 database: the RTL and bench
       patches, the ECO stage, its endpoint, patch, source and extraction
       scripts (``tools/archive/release_1_1_eco.mk``)
     - 05a3fde
     - ``make eco-layout`` (``make release-1.1`` at the head runs it in an
       export)
   * - ``rehearsal_0x03``
     - the metal-only rehearsal of revision 0x03 on the 2.1 database, with
       its stage and sign-off configuration
     - 2e3df4a
     - see ``runs/rehearsal_revision_0x03.rst``
   * - ``release_2_2``
     - release 2.2 in metal on the 2.1 database: the patch of the sources,
       the list of spare connections, the metal ECO stage and the sign-off
       configuration (``tools/archive/release_2_2.mk``,
       ``tools/archive/release_2_2_layout.mk``)
     - 2428fbb
     - ``make LEVEL=spa4 release-2.2-layout`` (``make release-2.2`` at the
       head runs it in an export)
