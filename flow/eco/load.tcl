# Database of an ECO layout from its spliced DEF, run with ECO_LEFS, ECO_DEF
# and ECO_DATABASE in the environment

foreach lef $env(ECO_LEFS) {
  read_lef $lef
}
read_def $env(ECO_DEF)
write_db $env(ECO_DATABASE)
