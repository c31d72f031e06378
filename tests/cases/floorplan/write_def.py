import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
odb.write_def(db.getChip().getBlock(), sys.argv[2])
