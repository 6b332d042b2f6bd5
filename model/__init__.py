# Epsomite-ACQ reference model
