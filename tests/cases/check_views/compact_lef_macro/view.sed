# the abstract names the level, where integration instantiates the module
s/^MACRO dsl_master$/MACRO dsl_master_compact/
s/^END dsl_master$/END dsl_master_compact/
