# Static IR drop. The check reads a copy of the power table that sign-off's
# power check wrote for the same layout, which make signoff puts in
# build/ir_power.
[[fault]]
name = "power_table_doubled"
build = '''python3 -c "import sys; path = sys.argv[1]; rows = [line.split('\t') for line in open(path).read().splitlines()]; open(path, 'w').write(''.join('\t'.join(row[:5] + [repr(2 * float(row[5]))] if index else row) + '\n' for index, row in enumerate(rows)))" build/ir_power/instances.tsv'''
command = "make ir_drop IR_DB=$results/6_final.odb IR_POWER=build/ir_power/instances.tsv"
says = "IR DROP FAIL"
needs = ["$results/6_final.odb", "build/ir_power/instances.tsv"]
release = true

[[fault]]
name = "sram_power_missing"
build = '''grep -v -P '^u_bucket_table\.u_bank\.u_macro\t' build/ir_power/instances.tsv > build/ir_power/missing.tsv && mv build/ir_power/missing.tsv build/ir_power/instances.tsv'''
command = "make ir_drop IR_DB=$results/6_final.odb IR_POWER=build/ir_power/instances.tsv"
says = "have no power in"
needs = ["$results/6_final.odb", "build/ir_power/instances.tsv"]
release = true
